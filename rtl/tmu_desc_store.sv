// Descriptor store

module tmu_desc_store
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Writes
  input  logic                  post_pending,
  input  logic [DESC_BITS-1:0]  post_descriptor,
  input  logic                  write_valid,
  input  logic [TILE_BITS-1:0]  write_tile,
  input  logic [ENTRY_BITS-1:0] write_entry,

  // Reads
  input  logic                  read_issue,
  input  logic [TILE_BITS-1:0]  read_tile,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [DESC_BITS-1:0]  read_data,
  output logic                  busy,

  // Memory BIST
  input  logic                  bist_active,
  input  logic                  bist_chip_enable,
  input  logic                  bist_write_enable,
  input  logic [7:0]            bist_address,
  input  logic [63:0]           bist_write_data,
  output logic [255:0]          bist_read_data
);

  localparam int MACROS = 4;
  localparam int WORD_BITS = 64;

  logic                          stage_clk;
  logic                          write_data_clk;
  logic                          access_clk;
  logic                          access_enable;

  logic [DESC_BITS-1:0]          stage_descriptor;
  logic [DESC_BITS-1:0]          write_data;
  logic [1:0]                    bank_enable;
  logic                          write_enable;
  logic [7:0]                    address;

  logic [MACROS-1:0][WORD_BITS-1:0] macro_read_data;

  // Gate the descriptor stage on an accepted post
  tmu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (post_pending),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // Carry the descriptor beside the post lane
  always_ff @(posedge stage_clk) begin
    stage_descriptor <= post_descriptor;
  end

  // Gate the write data on a write
  tmu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= stage_descriptor;
  end

  // Gate the access register on a request and on the edge that ends it
  assign access_enable = write_valid | read_issue | (|bank_enable) | ~rst_n;

  tmu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  // Register the access
  // A read and a write never meet in one cycle, because post_ready is low for the one post whose write
  // would fall on a grant read. The read is given priority all the same.
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else if (read_issue) begin
      bank_enable <= read_tile[2] ? 2'b10 : 2'b01;
    end else if (write_valid) begin
      bank_enable <= write_tile[2] ? 2'b10 : 2'b01;
    end else begin
      bank_enable <= '0;
    end
    write_enable <= ~read_issue;
    address <= read_issue ? {read_tile[1:0], read_entry} : {write_tile[1:0], write_entry};
  end

  assign busy = |bank_enable;

  // Place the macros, two per bank
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    tmu_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (bist_active ? bist_chip_enable : bank_enable[macro / 2]),
      .write_enable (bist_active ? bist_write_enable : write_enable),
      .address      (bist_active ? bist_address : address),
      .write_data   (bist_active ? bist_write_data : write_data[WORD_BITS * (macro % 2) +: WORD_BITS]),
      .read_data    (macro_read_data[macro])
    );
  end

  // Return the read bank
  // The grant register holds read_tile through the cycle after the read, so it selects the bank directly.
  assign read_data = read_tile[2] ? {macro_read_data[3], macro_read_data[2]} : {macro_read_data[1], macro_read_data[0]};
  assign bist_read_data = macro_read_data;

endmodule
