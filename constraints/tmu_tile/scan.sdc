# Match tile scan ports

# Give the tester 30% of the cycle on each side
set scan_budget [expr {0.3 * $clk_period}]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
