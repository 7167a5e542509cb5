// Tag-matching unit top level

module tmu_top
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_BITS-1:0]    hdr_data,
  input  logic                   post_valid,
  output logic                   post_ready,
  input  logic [POST_BITS-1:0]   post_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [CPL_BITS-1:0]    cpl_data,

  input  logic                   s_axil_aresetn,
  output logic                   s_axil_phase,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [7:0]             s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  input  logic                   jtag_tck,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  output logic                   jtag_tdo,
  input  logic                   jtag_trst_n,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                  core_reset_early_n;
  logic [5:0]                            core_reset_delay;
  logic                                  core_reset_n;
  logic                                  test_mode;
  logic                                  test_enable;

  logic                                  hold_ports;
  logic                                  drained;
  logic                                  flush_pulse;
  logic [COUNT_BITS-1:0]                 live_count;
  logic                                  cpl_event_match;
  logic                                  cpl_event_nomatch;

  logic                                  post_accept;
  logic [KEY_BITS-1:0]                   post_key;
  logic                                  post_any_source;
  logic                                  post_any_tag;
  logic [DESC_BITS-1:0]                  post_descriptor;
  logic                                  post_pending;
  logic                                  post_ready_state;
  logic                                  hdr_accept;
  logic [KEY_BITS-1:0]                   hdr_key;
  logic [HANDLE_BITS-1:0]                hdr_handle;
  logic                                  hdr_ready_state;

  logic [TILE_COUNT-1:0]                 cmd_post_valid;
  logic [TILE_BITS-1:0]                  cmd_post_tile;
  logic [ENTRY_BITS-1:0]                 cmd_post_entry;
  logic [KEY_BITS-1:0]                   cmd_post_key;
  logic                                  cmd_post_any_source;
  logic                                  cmd_post_any_tag;
  logic [SEQ_BITS-1:0]                   cmd_post_seq;
  logic                                  cmd_hdr_valid;
  logic [KEY_BITS-1:0]                   cmd_hdr_key;
  logic [TILE_COUNT-1:0]                 cmd_retire_valid;
  logic [ENTRY_BITS-1:0]                 cmd_retire_entry;
  logic                                  cmd_flush;

  logic [TILE_COUNT-1:0]                 res_valid;
  logic [TILE_COUNT-1:0][SEQ_BITS-1:0]   res_seq;
  logic [TILE_COUNT-1:0][ENTRY_BITS-1:0] res_entry;

  logic                                  tree_load;
  logic                                  grant_load;
  logic                                  grant_valid;
  logic [TILE_BITS-1:0]                  grant_tile;
  logic [ENTRY_BITS-1:0]                 grant_entry;
  logic                                  read_issue;
  logic [DESC_BITS-1:0]                  read_data;
  logic                                  store_busy;
  logic                                  cpl_enqueue;
  logic                                  cpl_take;
  logic                                  cpl_empty;

  logic                                  bist_active;
  logic                                  bist_chip_enable;
  logic                                  bist_write_enable;
  logic [7:0]                            bist_address;
  logic [63:0]                           bist_write_data;
  logic [255:0]                          bist_read_data;

  // Synchronize the core reset
  tmu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_early_n)
  );

  // Delay the core reset by six edges
  // The AXI4-Lite slave takes a request only while every stage is released, so each request that it takes is
  // answered before the reset reaches the register file.
  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[4:0], core_reset_early_n};
  end

  assign core_reset_n = core_reset_delay[5];

  assign test_enable = test_mode & scan_en;

  // Input ports
  tmu_post_in u_post_in (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .hold_ports  (hold_ports),
    .ready_state (post_ready_state),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_data   (post_data),
    .accept      (post_accept),
    .key         (post_key),
    .any_source  (post_any_source),
    .any_tag     (post_any_tag),
    .descriptor  (post_descriptor)
  );

  tmu_header_in u_header_in (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .hold_ports  (hold_ports),
    .ready_state (hdr_ready_state),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .accept      (hdr_accept),
    .key         (hdr_key),
    .handle      (hdr_handle)
  );

  // Steering
  tmu_steer u_steer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_enable),
    .post_accept         (post_accept),
    .post_key            (post_key),
    .post_any_source     (post_any_source),
    .post_any_tag        (post_any_tag),
    .post_pending        (post_pending),
    .post_ready_state    (post_ready_state),
    .hdr_accept          (hdr_accept),
    .hdr_key             (hdr_key),
    .hdr_ready_state     (hdr_ready_state),
    .cpl_take            (cpl_take),
    .cmd_post_valid      (cmd_post_valid),
    .cmd_post_tile       (cmd_post_tile),
    .cmd_post_entry      (cmd_post_entry),
    .cmd_post_key        (cmd_post_key),
    .cmd_post_any_source (cmd_post_any_source),
    .cmd_post_any_tag    (cmd_post_any_tag),
    .cmd_post_seq        (cmd_post_seq),
    .cmd_hdr_valid       (cmd_hdr_valid),
    .cmd_hdr_key         (cmd_hdr_key),
    .cmd_retire_valid    (cmd_retire_valid),
    .cmd_retire_entry    (cmd_retire_entry),
    .cmd_flush           (cmd_flush),
    .tree_load           (tree_load),
    .grant_load          (grant_load),
    .grant_valid         (grant_valid),
    .grant_tile          (grant_tile),
    .grant_entry         (grant_entry),
    .read_issue          (read_issue),
    .cpl_enqueue         (cpl_enqueue),
    .hold_ports          (hold_ports),
    .flush_pulse         (flush_pulse),
    .store_busy          (store_busy),
    .cpl_empty           (cpl_empty),
    .drained             (drained),
    .live_count          (live_count)
  );

  // Match tiles, north row 0 to 3 and south row 4 to 7
  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : g_tile
    tmu_tile u_tile (
      .clk                 (clk),
      .rst_n               (core_reset_n),
      .test_mode           (test_mode),
      .scan_en             (scan_en),
      .scan_in             ('0),
      .scan_out            (),
      .cmd_post_valid      (cmd_post_valid[tile]),
      .cmd_post_entry      (cmd_post_entry),
      .cmd_post_key        (cmd_post_key),
      .cmd_post_any_source (cmd_post_any_source),
      .cmd_post_any_tag    (cmd_post_any_tag),
      .cmd_post_seq        (cmd_post_seq),
      .cmd_hdr_valid       (cmd_hdr_valid),
      .cmd_hdr_key         (cmd_hdr_key),
      .cmd_retire_valid    (cmd_retire_valid[tile]),
      .cmd_retire_entry    (cmd_retire_entry),
      .cmd_flush           (cmd_flush),
      .res_valid           (res_valid[tile]),
      .res_seq             (res_seq[tile]),
      .res_entry           (res_entry[tile])
    );
  end

  // Leave scan chains to stitching
  assign scan_out = '0;

  // Grant the oldest match
  tmu_min_tree u_min_tree (
    .clk         (clk),
    .test_enable (test_enable),
    .tree_load   (tree_load),
    .grant_load  (grant_load),
    .res_valid   (res_valid),
    .res_seq     (res_seq),
    .res_entry   (res_entry),
    .grant_valid (grant_valid),
    .grant_tile  (grant_tile),
    .grant_entry (grant_entry)
  );

  // Descriptor store
  tmu_desc_store u_desc_store (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .post_pending      (post_pending),
    .post_descriptor   (post_descriptor),
    .write_valid       (|cmd_post_valid),
    .write_tile        (cmd_post_tile),
    .write_entry       (cmd_post_entry),
    .read_issue        (read_issue),
    .read_tile         (grant_tile),
    .read_entry        (grant_entry),
    .read_data         (read_data),
    .busy              (store_busy),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

  // Completion buffer
  tmu_complete u_complete (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .enqueue       (cpl_enqueue),
    .matched       (grant_valid),
    .tile          (grant_tile),
    .entry         (grant_entry),
    .header_key    (hdr_key),
    .header_handle (hdr_handle),
    .read_data     (read_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .take          (cpl_take),
    .empty         (cpl_empty),
    .event_match   (cpl_event_match),
    .event_nomatch (cpl_event_nomatch)
  );

  // Registers, TAP and memory BIST
  tmu_control u_control (
    .clk               (clk),
    .core_reset_stages ({core_reset_delay, core_reset_early_n}),
    .core_reset_n      (core_reset_n),
    .s_axil_aresetn    (s_axil_aresetn),
    .s_axil_phase      (s_axil_phase),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .jtag_tck          (jtag_tck),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (jtag_tdo),
    .jtag_trst_n       (jtag_trst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .live_count        (live_count),
    .cpl_event_match   (cpl_event_match),
    .cpl_event_nomatch (cpl_event_nomatch),
    .hold_ports        (hold_ports),
    .drained           (drained),
    .flush_pulse       (flush_pulse),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

endmodule
