// AXI4-Lite clock divider

module tmu_clock_div (
  input  logic clk,
  input  logic axil_reset_in_n,
  input  logic test_enable,
  output logic axil_reset_n,
  output logic phase,
  output logic axil_clk
);

  logic divider;

  // Synchronize the AXI4-Lite reset on axil_clk
  // Clock the synchronizer with axil_clk, so that every slave output is launched by axil_clk alone. It still sees the
  // reset arrive, because the divider keeps axil_clk running at half rate until then.
  tmu_reset_sync u_reset_sync (
    .clk         (axil_clk),
    .reset_in_n  (axil_reset_in_n),
    .reset_out_n (axil_reset_n)
  );

  // Divide by two
  // The divider stays at 1 while the synchronized reset is low, so axil_clk pulses on every edge and the slave sees its reset.
  // The phase register toggles on its own output rather than copying the divider, so synthesis cannot merge the two.
  always_ff @(posedge clk) begin
    divider <= ~axil_reset_n | ~divider;
    phase <= ~axil_reset_n | ~phase;
  end

  // Gate clk into axil_clk
  tmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (test_enable),
    .gated_clk   (axil_clk)
  );

endmodule
