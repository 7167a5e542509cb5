# Match tile, implementation

# Leave test mode and scan enable free, so that one pass at the functional
# period repairs functional, capture and shift paths together
set clk_period 1176
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]

# Test mode
set_input_delay {*}$outside -max $scan_budget [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
