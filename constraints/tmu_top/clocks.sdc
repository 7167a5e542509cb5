# Top level clocks

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-Lite clock, except in shift, where the gate is held open and the slave runs on clk
if {$axil_divided} {
  # Create the divided clock on the clock gate's output, because the divider register only enables the gate
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_control.u_clock_div.u_gate.u_icg/GCLK]

  # Time paths between the AXI4-Lite engine's registers over one core period
  # While the synchronized AXI4-Lite reset is low the divider passes every clk edge, so a launch at one axil_clk edge
  # is captured at the next clk edge. This is the reset's release (launch at b + 1, capture at b + 2), and in capture
  # any pattern that loads the synchronizer's second stage with 0 and the divider with 1. The gates' pattern takes in
  # the copies of a gate that the clock tree builder adds (u_icg_copyN).
  set axil_registers [get_cells {u_control.u_axil_slave.*_reg u_control.u_clock_div.u_reset_sync.*_reg}]
  set axil_gates [get_pins u_control.u_axil_slave.u_*_gate.u_icg*/ENA]
  set_max_delay $clk_period -from $axil_registers -to [concat $axil_registers $axil_gates]
}

# Test clock
create_clock -name tck -period 40000 [get_ports jtag_tck]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the descriptor SRAMs by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
# Derate their late delays by the same 10%
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
