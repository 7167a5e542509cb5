# Match tile, scan shift

set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode on, because the chains shift only in test mode
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]
