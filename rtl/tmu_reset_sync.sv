// Reset synchronizer

module tmu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Assertion and release both take two clock edges, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
