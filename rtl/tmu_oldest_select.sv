// Oldest-match select

module tmu_oldest_select
  import tmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic                                  flush,
  input  logic                                  post_valid,
  input  logic [TILE_ENTRIES-1:0]               post,
  input  logic [TILE_ENTRIES-1:0]               match,
  input  logic [TILE_ENTRIES-1:0][SEQ_BITS-1:0] seq,
  output logic                                  oldest_valid,
  output logic [SEQ_BITS-1:0]                   oldest_seq,
  output logic [ENTRY_BITS-1:0]                 oldest_entry
);

  localparam int PAIRS = TILE_ENTRIES * (TILE_ENTRIES - 1) / 2;

  logic                                          age_clk;
  logic [PAIRS-1:0]                              earlier;
  logic [TILE_ENTRIES-1:0][TILE_ENTRIES-1:0]     older;
  logic [TILE_ENTRIES-1:0]                       blocked;
  logic [TILE_ENTRIES-1:0]                       oldest;

  // Gate the age clock
  // The gate opens in reset and flush like every gate of the tile, although the age bits need neither.
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (post_valid | flush | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (age_clk)
  );

  // Keep one age bit per pair of entries
  // A post makes its entry younger than every other entry. The bits need no reset, because a pair is compared
  // only while both entries are valid, and the later of the two posts has written the bit by then.
  for (genvar row = 0; row < TILE_ENTRIES; row++) begin : g_row
    assign older[row][row] = 1'b0;

    for (genvar column = row + 1; column < TILE_ENTRIES; column++) begin : g_column
      localparam int PAIR = row * TILE_ENTRIES - row * (row + 1) / 2 + column - row - 1;

      always_ff @(posedge age_clk) begin
        earlier[PAIR] <= post[column] | (earlier[PAIR] & ~post[row]);
      end

      assign older[column][row] = earlier[PAIR];
      assign older[row][column] = ~earlier[PAIR];
    end
  end

  // Find the match that no older match precedes
  // The age bits read here may already hold a post of the header's own cycle, but only for an entry that did not
  // match, so the order among the matches is unchanged.
  for (genvar index = 0; index < TILE_ENTRIES; index++) begin : g_oldest
    assign blocked[index] = |(match & older[index]);
    assign oldest[index] = match[index] & ~blocked[index];
  end

  assign oldest_valid = |match;

  // Read the sequence number of the oldest match
  // Sequence numbers are read in the cycle after the compare, before a retire of the header's match can land.
  for (genvar bit_index = 0; bit_index < SEQ_BITS; bit_index++) begin : g_seq_bit
    logic [TILE_ENTRIES-1:0] column;

    for (genvar index = 0; index < TILE_ENTRIES; index++) begin : g_index
      assign column[index] = seq[index][bit_index];
    end

    assign oldest_seq[bit_index] = |(oldest & column);
  end

  // Encode the oldest match
  for (genvar bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin : g_entry_bit
    logic [TILE_ENTRIES-1:0] column;

    for (genvar index = 0; index < TILE_ENTRIES; index++) begin : g_index
      assign column[index] = ((index >> bit_index) & 1) == 1;
    end

    assign oldest_entry[bit_index] = |(oldest & column);
  end

endmodule
