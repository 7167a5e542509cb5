// Match entry

module tmu_cam_entry
  import tmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                post,
  input  logic                retire,
  input  logic                flush,
  input  logic [KEY_BITS-1:0] post_key,
  input  logic                post_any_source,
  input  logic                post_any_tag,
  input  logic [SEQ_BITS-1:0] post_seq,
  input  logic [KEY_BITS-1:0] header_key,
  output logic                match,
  output logic [SEQ_BITS-1:0] seq
);

  localparam int SOURCE_LSB = CONTEXT_BITS;
  localparam int TAG_LSB = CONTEXT_BITS + SOURCE_BITS;

  logic                entry_clk;
  logic                valid;
  logic [KEY_BITS-1:0] key;
  logic                any_source;
  logic                any_tag;
  logic                context_equal;
  logic                source_equal;
  logic                tag_equal;

  // Gate the entry clock
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (post | retire | flush | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  // Load the entry
  // The entry clock runs only for a post, a retire, a flush or a reset, so an edge without a post empties the entry.
  // Key and sequence number are loaded on every such edge and matter only while the entry is valid.
  always_ff @(posedge entry_clk) begin
    valid <= post & rst_n;
    key <= post_key;
    any_source <= post_any_source;
    any_tag <= post_any_tag;
    seq <= post_seq;
  end

  // Compare key fields
  assign context_equal = key[SOURCE_LSB-1:0] == header_key[SOURCE_LSB-1:0];
  assign source_equal = key[TAG_LSB-1:SOURCE_LSB] == header_key[TAG_LSB-1:SOURCE_LSB];
  assign tag_equal = key[KEY_BITS-1:TAG_LSB] == header_key[KEY_BITS-1:TAG_LSB];

  // Hide an entry retired in the header's own cycle
  assign match = valid & ~retire & context_equal & (source_equal | any_source) & (tag_equal | any_tag);

endmodule
