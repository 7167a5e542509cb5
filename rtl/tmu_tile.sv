// Match tile

module tmu_tile
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic                   cmd_post_valid,
  input  logic [ENTRY_BITS-1:0]  cmd_post_entry,
  input  logic [KEY_BITS-1:0]    cmd_post_key,
  input  logic                   cmd_post_any_source,
  input  logic                   cmd_post_any_tag,
  input  logic [SEQ_BITS-1:0]    cmd_post_seq,
  input  logic                   cmd_hdr_valid,
  input  logic [KEY_BITS-1:0]    cmd_hdr_key,
  input  logic                   cmd_retire_valid,
  input  logic [ENTRY_BITS-1:0]  cmd_retire_entry,
  input  logic                   cmd_flush,
  output logic                   res_valid,
  output logic [SEQ_BITS-1:0]    res_seq,
  output logic [ENTRY_BITS-1:0]  res_entry
);

  logic                                  tile_rst_n;
  logic                                  test_enable;
  logic                                  tile_enable;
  logic                                  tile_clk;

  logic                                  post_valid;
  logic [ENTRY_BITS-1:0]                 post_entry;
  logic [KEY_BITS-1:0]                   post_key;
  logic                                  post_any_source;
  logic                                  post_any_tag;
  logic [SEQ_BITS-1:0]                   post_seq;
  logic                                  hdr_valid;
  logic [KEY_BITS-1:0]                   hdr_key;
  logic                                  retire_valid;
  logic [ENTRY_BITS-1:0]                 retire_entry;
  logic                                  flush;

  logic [TILE_ENTRIES-1:0]               entry_post;
  logic [TILE_ENTRIES-1:0]               entry_retire;
  logic [TILE_ENTRIES-1:0]               entry_match;
  logic [TILE_ENTRIES-1:0][SEQ_BITS-1:0] entry_seq;

  logic                                  header_live;
  logic [TILE_ENTRIES-1:0]               match_vector;
  logic                                  oldest_valid;
  logic [SEQ_BITS-1:0]                   oldest_seq;
  logic [ENTRY_BITS-1:0]                 oldest_entry;
  logic                                  select_valid;
  logic [SEQ_BITS-1:0]                   select_seq;
  logic [ENTRY_BITS-1:0]                 select_entry;
  logic                                  delay_valid;
  logic [SEQ_BITS-1:0]                   delay_seq;
  logic [ENTRY_BITS-1:0]                 delay_entry;
  logic                                  result_valid;

  // Register the reset on the free-running clock
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Gate the tile clock
  // The enable covers commands at the pins, every valid held in the command register, any match held in the
  // match vector, the result stages and the reset. These are clocked by the gated clock, so they always get the
  // edge that clears them.
  assign test_enable = test_mode & scan_en;

  assign tile_enable = cmd_post_valid | cmd_hdr_valid | cmd_retire_valid | cmd_flush
                     | post_valid | hdr_valid | retire_valid | flush
                     | oldest_valid | select_valid | delay_valid | res_valid
                     | ~tile_rst_n;

  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  // Register commands
  // Command valids need no reset of their own, because the registered reset overrides every use of them.
  always_ff @(posedge tile_clk) begin
    post_valid <= cmd_post_valid;
    post_entry <= cmd_post_entry;
    post_key <= cmd_post_key;
    post_any_source <= cmd_post_any_source;
    post_any_tag <= cmd_post_any_tag;
    post_seq <= cmd_post_seq;
    hdr_valid <= cmd_hdr_valid;
    hdr_key <= cmd_hdr_key;
    retire_valid <= cmd_retire_valid;
    retire_entry <= cmd_retire_entry;
    flush <= cmd_flush;
  end

  // Decode entry commands
  for (genvar index = 0; index < TILE_ENTRIES; index++) begin : g_decode
    assign entry_post[index] = post_valid & (post_entry == ENTRY_BITS'(index));
    assign entry_retire[index] = retire_valid & (retire_entry == ENTRY_BITS'(index));
  end

  // Store and compare entries
  for (genvar index = 0; index < TILE_ENTRIES; index++) begin : g_entry
    tmu_cam_entry u_entry (
      .clk             (tile_clk),
      .rst_n           (tile_rst_n),
      .test_enable     (test_enable),
      .post            (entry_post[index]),
      .retire          (entry_retire[index]),
      .flush           (flush),
      .post_key        (post_key),
      .post_any_source (post_any_source),
      .post_any_tag    (post_any_tag),
      .post_seq        (post_seq),
      .header_key      (hdr_key),
      .match           (entry_match[index]),
      .seq             (entry_seq[index])
    );
  end

  // Register the match vector
  // The vector is cleared without a header, so a stale key never reaches the select. A flush hides every entry
  // from the header of its own cycle.
  assign header_live = hdr_valid & ~flush & tile_rst_n;

  always_ff @(posedge tile_clk) begin
    match_vector <= entry_match & {TILE_ENTRIES{header_live}};
  end

  // Select the oldest match
  tmu_oldest_select u_oldest_select (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n),
    .test_enable  (test_enable),
    .flush        (flush),
    .post_valid   (post_valid),
    .post         (entry_post),
    .match        (match_vector),
    .seq          (entry_seq),
    .oldest_valid (oldest_valid),
    .oldest_seq   (oldest_seq),
    .oldest_entry (oldest_entry)
  );

  // Register the selected match
  always_ff @(posedge tile_clk) begin
    select_valid <= oldest_valid & tile_rst_n;
    select_seq <= oldest_seq;
    select_entry <= oldest_entry;
  end

  // Delay to the tile latency
  always_ff @(posedge tile_clk) begin
    delay_valid <= select_valid & tile_rst_n;
    delay_seq <= select_seq;
    delay_entry <= select_entry;
  end

  // Register the result
  // Sequence number and entry are cleared with the valid, because a reset can leave stale data in the stages.
  assign result_valid = delay_valid & tile_rst_n;

  always_ff @(posedge tile_clk) begin
    res_valid <= result_valid;
    res_seq <= result_valid ? delay_seq : '0;
    res_entry <= result_valid ? delay_entry : '0;
  end

  // Leave scan chains to stitching
  assign scan_out = '0;

endmodule
