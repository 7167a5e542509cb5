// Lowest free entry

module tmu_lowest_free
  import tmu_pkg::*;
(
  input  logic [TILE_ENTRIES-1:0] free,
  output logic                    found,
  output logic [ENTRY_BITS-1:0]   entry
);

  localparam int SPAN = 1 << ENTRY_BITS;
  localparam int NODES = 2 * SPAN - 1;

  logic                  node_found [NODES];
  logic [ENTRY_BITS-1:0] node_entry [NODES];

  // Load the leaves
  for (genvar leaf = 0; leaf < SPAN; leaf++) begin : g_leaf
    if (leaf < TILE_ENTRIES) begin : g_used
      assign node_found[leaf] = free[leaf];
    end else begin : g_empty
      assign node_found[leaf] = 1'b0;
    end
    assign node_entry[leaf] = '0;
  end

  // Reduce pairs in a balanced tree
  // A linear priority chain over the entries would be too deep for one cycle next to the tile search.
  for (genvar level = 1; level <= ENTRY_BITS; level++) begin : g_level
    for (genvar node = 0; node < (SPAN >> level); node++) begin : g_node
      localparam int LOW = 2 * SPAN - 2 * (SPAN >> (level - 1)) + 2 * node;
      localparam int PARENT = 2 * SPAN - 2 * (SPAN >> level) + node;

      assign node_found[PARENT] = node_found[LOW] | node_found[LOW + 1];
      assign node_entry[PARENT] = node_found[LOW] ? node_entry[LOW] : node_entry[LOW + 1] | ENTRY_BITS'(1 << (level - 1));
    end
  end

  assign found = node_found[NODES - 1];
  assign entry = node_entry[NODES - 1];

endmodule
