# Match tile, at-speed capture

set clk_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode on, because capture runs between scan loads
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable off, because capture is launch-on-capture and the enable changes only with clocks stopped
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]
