// Tile result minimum tree

module tmu_min_tree
  import tmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic                                tree_load,
  input  logic                                grant_load,
  input  logic [TILE_COUNT-1:0]               res_valid,
  input  logic [TILE_COUNT-1:0][SEQ_BITS-1:0] res_seq,
  input  logic [TILE_COUNT-1:0][ENTRY_BITS-1:0] res_entry,
  output logic                                grant_valid,
  output logic [TILE_BITS-1:0]                grant_tile,
  output logic [ENTRY_BITS-1:0]               grant_entry
);

  localparam int COLUMNS = TILE_COUNT / 2;

  logic                                 column_clk;
  logic                                 grant_clk;

  logic [COLUMNS-1:0]                   south_wins;
  logic [COLUMNS-1:0]                   column_valid;
  logic [COLUMNS-1:0]                   column_south;
  logic [COLUMNS-1:0][SEQ_BITS-1:0]     column_seq;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0]   column_entry;

  logic [COLUMNS-1:0]                   beats [COLUMNS];
  logic [COLUMNS-1:0]                   winner;
  logic [TILE_BITS-1:0]                 winner_tile;
  logic [ENTRY_BITS-1:0]                winner_entry;

  // Gate the first level on the tile results
  tmu_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (tree_load),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  // Pick the older of the north and south tile of each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    assign south_wins[column] = res_valid[column + COLUMNS]
                              & (~res_valid[column] | (res_seq[column + COLUMNS] < res_seq[column]));
  end

  always_ff @(posedge column_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_valid[column] <= res_valid[column] | res_valid[column + COLUMNS];
      column_south[column] <= south_wins[column];
      column_seq[column] <= south_wins[column] ? res_seq[column + COLUMNS] : res_seq[column];
      column_entry[column] <= south_wins[column] ? res_entry[column + COLUMNS] : res_entry[column];
    end
  end

  // Compare every pair of columns
  // All six comparisons run in parallel so that levels 2 and 3 cost one comparator depth. Ties go to the
  // lower column, which keeps the winner unique.
  for (genvar first = 0; first < COLUMNS; first++) begin : g_first
    for (genvar second = 0; second < COLUMNS; second++) begin : g_second
      if (first < second) begin : g_compare
        assign beats[first][second] = column_valid[first]
                                    & (~column_valid[second] | (column_seq[first] <= column_seq[second]));
      end else if (first > second) begin : g_mirror
        assign beats[first][second] = ~beats[second][first];
      end else begin : g_self
        assign beats[first][second] = 1'b1;
      end
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_winner
    assign winner[column] = column_valid[column] & (&beats[column]);
  end

  // Select the winning tile and entry
  always_comb begin
    winner_tile = '0;
    winner_entry = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      winner_tile = winner_tile | ({TILE_BITS{winner[column]}} & {column_south[column], 2'(column)});
      winner_entry = winner_entry | ({ENTRY_BITS{winner[column]}} & column_entry[column]);
    end
  end

  // Gate the grant register on the first level result
  tmu_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_load),
    .test_enable (test_enable),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_valid <= |column_valid;
    grant_tile <= winner_tile;
    grant_entry <= winner_entry;
  end

endmodule
