// Post port register

module tmu_post_in
  import tmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 hold_ports,
  input  logic                 ready_state,
  input  logic                 post_valid,
  output logic                 post_ready,
  input  logic [POST_BITS-1:0] post_data,
  output logic                 accept,
  output logic [KEY_BITS-1:0]  key,
  output logic                 any_source,
  output logic                 any_tag,
  output logic [DESC_BITS-1:0] descriptor
);

  logic                 port_clk;
  logic [POST_BITS-1:0] port_data;

  // Force ready low in reset and while the ports are held
  assign post_ready = ready_state & rst_n & ~hold_ports;
  assign accept = post_valid & post_ready;

  // Gate the port register on a transfer
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  // Capture the post
  always_ff @(posedge port_clk) begin
    port_data <= post_data;
  end

  // Split the fields
  assign key = port_data[KEY_BITS-1:0];
  assign any_source = port_data[KEY_BITS];
  assign any_tag = port_data[KEY_BITS+1];
  assign descriptor = port_data[POST_BITS-1:POST_BITS-DESC_BITS];

endmodule
