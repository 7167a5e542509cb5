// AXI4-Lite slave

module tmu_axil_slave (
  input  logic        axil_clk,
  input  logic        axil_reset_n,
  input  logic [6:0]  core_reset_stages,
  input  logic        test_enable,

  // Address bits 1:0 and write data bits 31:2 are ignored, because every writable bit sits in bits 1:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        request_valid,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [1:0]  request_data,
  output logic        request_strobe_full,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic control_clk;
  logic request_clk;
  logic response_clk;
  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic error;
  logic write_waiting;
  logic write_accept;
  logic read_accept;
  logic accept;
  logic request_done;
  logic idle;
  logic core_ready;
  logic choose;

  // Hold the readies and valids low in the AXI4-Lite reset
  // Every output comes from axil_clk flops alone, because the port budget leaves no time for a clk launch between two
  // axil_clk edges. The core reset therefore reaches the readies only through their registers.
  assign s_axil_awready = write_ready & axil_reset_n;
  assign s_axil_wready = write_ready & axil_reset_n;
  assign s_axil_arready = read_ready & axil_reset_n;
  assign s_axil_bvalid = write_response & axil_reset_n;
  assign s_axil_rvalid = read_response & axil_reset_n;
  assign s_axil_bresp = {error, 1'b0};
  assign s_axil_rresp = {error, 1'b0};

  // Track the transaction
  assign write_waiting = s_axil_awvalid & s_axil_wvalid;
  assign write_accept = write_waiting & s_axil_awready;
  assign read_accept = s_axil_arvalid & s_axil_arready;
  assign accept = write_accept | read_accept;
  assign request_done = request_valid & response_valid;
  assign idle = ~(write_ready | read_ready | request_valid | write_response | read_response);

  // Choose only while no core reset is on its way
  // The stages cover the six clk edges between the synchronizer and the core, so a reset that they did not show when
  // a ready was set reaches the register file only after the request is answered, and one that they show drops the
  // ready at the next axil_clk edge.
  assign core_ready = &core_reset_stages;
  assign choose = idle & core_ready;

  // Gate the slave clocks
  tmu_clock_gate u_control_gate (
    .clk         (axil_clk),
    .enable      (~axil_reset_n | ~idle | write_waiting | s_axil_arvalid),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  tmu_clock_gate u_request_gate (
    .clk         (axil_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  tmu_clock_gate u_response_gate (
    .clk         (axil_clk),
    .enable      (request_done | ~axil_reset_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  // Step the handshakes
  // A write waiting at the same edge as a read is taken first.
  always_ff @(posedge control_clk) begin
    if (!axil_reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request_valid <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= (choose & write_waiting) | (write_ready & ~write_accept & core_ready);
      read_ready <= (choose & ~write_waiting & s_axil_arvalid) | (read_ready & ~read_accept & core_ready);
      request_valid <= accept | (request_valid & ~request_done);
      write_response <= (request_done & request_write) | (write_response & ~s_axil_bready);
      read_response <= (request_done & ~request_write) | (read_response & ~s_axil_rready);
    end
  end

  // Capture the request
  always_ff @(posedge request_clk) begin
    request_write <= write_accept;
    request_address <= write_accept ? s_axil_awaddr[7:2] : s_axil_araddr[7:2];
    request_data <= s_axil_wdata[1:0];
    request_strobe_full <= &s_axil_wstrb;
  end

  // Capture the response, and clear its error in the AXI4-Lite reset, so that bresp and rresp read OKAY from then on
  always_ff @(posedge response_clk) begin
    error <= response_error & axil_reset_n;
    s_axil_rdata <= response_data;
  end

endmodule
