# Top level, implementation

# Leave test mode and scan enable free, so that one pass at the functional
# period repairs functional, capture and shift paths together
set clk_period 1176
set axil_divided 1
set axil_clock axil_clk
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] test.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Give scan enable paths eight core periods for setup, because scan_en is held low in every
# mode but shift, whose period is 10 ns; its hold check stays at the launch edge for shift
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
# Keep the hold check of scan enable paths at the launch edge for the same reason
set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks clk]
