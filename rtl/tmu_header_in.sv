// Header port register

module tmu_header_in
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   hold_ports,
  input  logic                   ready_state,
  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_BITS-1:0]    hdr_data,
  output logic                   accept,
  output logic [KEY_BITS-1:0]    key,
  output logic [HANDLE_BITS-1:0] handle
);

  logic                port_clk;
  logic [HDR_BITS-1:0] port_data;

  // Force ready low in reset and while the ports are held
  assign hdr_ready = ready_state & rst_n & ~hold_ports;
  assign accept = hdr_valid & hdr_ready;

  // Gate the port register on a transfer
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  // Capture the header
  // The register is held until the completion is assembled, because hdr_ready stays low until then.
  always_ff @(posedge port_clk) begin
    port_data <= hdr_data;
  end

  // Split the fields
  assign key = port_data[KEY_BITS-1:0];
  assign handle = port_data[HDR_BITS-1:KEY_BITS];

endmodule
