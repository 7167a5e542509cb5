// Control, registers and test access

module tmu_control (
  input  logic         clk,
  input  logic [6:0]   core_reset_stages,
  input  logic         core_reset_n,
  input  logic         s_axil_aresetn,
  output logic         s_axil_phase,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         scan_en,
  output logic         test_mode,
  input  logic [8:0]   live_count,
  input  logic         cpl_event_match,
  input  logic         cpl_event_nomatch,
  output logic         hold_ports,
  input  logic         drained,
  output logic         flush_pulse,
  output logic         bist_active,
  output logic         bist_chip_enable,
  output logic         bist_write_enable,
  output logic [7:0]   bist_address,
  output logic [63:0]  bist_write_data,
  input  logic [255:0] bist_read_data
);

  logic        test_enable;
  logic        axil_clk;
  logic        axil_reset_n;
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_address;
  logic [1:0]  request_data;
  logic        request_strobe_full;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        flush_request;
  logic        flush_end;
  logic        flush_active;
  logic        mbist_holding;
  logic        mbist_discard;
  logic        flush_discard;
  logic        tap_reset;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic [1:0]  mbist_fail_macro;
  logic [7:0]  mbist_fail_address;

  // Open every gate in shift
  assign test_enable = test_mode & scan_en;

  // Divide the AXI4-Lite clock
  tmu_clock_div u_clock_div (
    .clk             (clk),
    .axil_reset_in_n (s_axil_aresetn),
    .test_enable     (test_enable),
    .axil_reset_n    (axil_reset_n),
    .phase           (s_axil_phase),
    .axil_clk        (axil_clk)
  );

  // Run the AXI4-Lite protocol
  tmu_axil_slave u_axil_slave (
    .axil_clk            (axil_clk),
    .axil_reset_n        (axil_reset_n),
    .core_reset_stages   (core_reset_stages),
    .test_enable         (test_enable),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  // Hold the registers
  tmu_regs u_regs (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .test_enable         (test_enable),
    .phase               (s_axil_phase),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_data       (response_data),
    .live_count          (live_count),
    .cpl_event_match     (cpl_event_match),
    .cpl_event_nomatch   (cpl_event_nomatch),
    .test_mode           (test_mode),
    .flush_active        (flush_active),
    .mbist_holding       (mbist_holding),
    .flush_end           (flush_end),
    .mbist_discard       (mbist_discard),
    .flush_discard       (flush_discard),
    .flush_request       (flush_request)
  );

  // Decode JTAG
  tmu_tap u_tap (
    .jtag_tck           (jtag_tck),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_trst_n        (jtag_trst_n),
    .test_mode          (test_mode),
    .tap_reset          (tap_reset),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_fail_macro   (mbist_fail_macro),
    .mbist_fail_address (mbist_fail_address)
  );

  // Sequence flushes and MBIST runs
  tmu_mbist u_mbist (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .test_enable       (test_enable),
    .mbist_start       (mbist_start),
    .tap_reset         (tap_reset),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .fail_macro        (mbist_fail_macro),
    .fail_address      (mbist_fail_address),
    .flush_request     (flush_request),
    .flush_end         (flush_end),
    .flush_active      (flush_active),
    .mbist_holding     (mbist_holding),
    .mbist_discard     (mbist_discard),
    .flush_discard     (flush_discard),
    .live_count        (live_count),
    .drained           (drained),
    .hold_ports        (hold_ports),
    .flush_pulse       (flush_pulse),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

endmodule
