# Top level test ports on the test and core clocks

# Give the TAP a quarter of the TCK period on each side
set tck_outside [at_mean_arrival tck]
set jtag_budget [expr {0.25 * 40000}]
set_input_delay {*}$tck_outside -max $jtag_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_outside -max $jtag_budget [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports jtag_tdo]

# Give the tester 30% of the core clock period on each scan port
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
