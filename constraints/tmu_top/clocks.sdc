# Top level clocks

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-Lite clock, except in shift, where the gate is held open and the slave runs on clk
if {$axil_divided} {
  # Create the divided clock on the clock gate's output, because the divider register only enables the gate
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_control.u_clock_div.u_gate.u_icg/GCLK]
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
