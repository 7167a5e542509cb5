# Top level ports on the core and AXI4-Lite clocks

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count every budget from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header stream
set_input_delay {*}$outside -max 530 [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$outside -max 530 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# Post stream
set_input_delay {*}$outside -max 470 [get_ports {post_valid post_data*}]
set_input_delay {*}$outside -min 0 [get_ports {post_valid post_data*}]
set_output_delay {*}$outside -max 470 [get_ports post_ready]
set_output_delay {*}$outside -min 0 [get_ports post_ready]

# Completion stream
set_input_delay {*}$outside -max 590 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 590 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data*}]

# Core reset
set reset_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# AXI4-Lite reset and phase, both on the core clock at the pins
set_input_delay {*}$outside -max 940 [get_ports s_axil_aresetn]
set_input_delay {*}$outside -min 0 [get_ports s_axil_aresetn]
set_output_delay {*}$outside -max 940 [get_ports s_axil_phase]
set_output_delay {*}$outside -min 0 [get_ports s_axil_phase]

# AXI4-Lite slave
set axil_outside [at_mean_arrival $axil_clock]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$axil_outside -max 940 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 940 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
