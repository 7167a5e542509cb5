# Match tile, functional mode

set clk_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode off, because only the TAP raises it and never in traffic
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable off, because it rises only in scan shift
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]
