// Tag-matching unit parameters

package tmu_pkg;

  // Tile size
  localparam int TILE_ENTRIES = 48;
  localparam int ENTRY_BITS = 6;
  localparam int TILE_COUNT = 8;
  localparam int TILE_BITS = 3;
  localparam int UNIT_ENTRIES = TILE_COUNT * TILE_ENTRIES;
  localparam int COUNT_BITS = 9;

  // Key fields
  localparam int CONTEXT_BITS = 16;
  localparam int SOURCE_BITS = 16;
  localparam int TAG_BITS = 30;
  localparam int KEY_BITS = 62;
  localparam int SEQ_BITS = 64;
  localparam int HANDLE_BITS = 34;
  localparam int DESC_BITS = 128;
  localparam int INDEX_BITS = 9;

  // Stream widths
  localparam int POST_BITS = 192;
  localparam int HDR_BITS = 96;
  localparam int CPL_BITS = 176;

  // Scan
  localparam int TILE_CHAINS = 9;
  localparam int SCAN_CHAINS = 72;

  // Tile latency from command at the tile pins to its result
  localparam int TILE_LATENCY = 5;

  // Identification
  localparam logic [31:0] REGISTER_ID = 32'h7A3C_0100;
  localparam logic [31:0] JTAG_IDCODE = 32'h17A3_C001;

endpackage
