// Scan shift testbench for the netlists

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int TOP_CHAINS = 72;
  localparam int TILE_CHAINS = 9;
  localparam int SHIFT_HALF_PS = 5000;
  localparam int TCK_HALF_PS = 20000;
  localparam int PATTERN_BITS = 73;

  `include "tmu_top_dut.svh"
  `include "scan_entry.svh"

  // Hold the inputs that the shift leaves idle
  assign hdr_valid = 1'b0;
  assign hdr_data = '0;
  assign post_valid = 1'b0;
  assign post_data = '0;
  assign cpl_ready = 1'b1;
  assign s_axil_awvalid = 1'b0;
  assign s_axil_awaddr = '0;
  assign s_axil_wvalid = 1'b0;
  assign s_axil_wdata = '0;
  assign s_axil_wstrb = '0;
  assign s_axil_bready = 1'b1;
  assign s_axil_arvalid = 1'b0;
  assign s_axil_araddr = '0;
  assign s_axil_rready = 1'b1;

  logic         tile_test_mode;
  logic [8:0]   tile_scan_in;
  logic [8:0]   tile_scan_out;
  logic         tile_res_valid;
  logic [5:0]   tile_res_entry;
  logic [63:0]  tile_res_seq;

  // Tile netlist on its own, for chains that the top does not reach
  tmu_tile tile (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (tile_test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_in),
    .scan_out            (tile_scan_out),
    .cmd_post_valid      (1'b0),
    .cmd_post_entry      (6'b0),
    .cmd_post_key        (62'b0),
    .cmd_post_any_source (1'b0),
    .cmd_post_any_tag    (1'b0),
    .cmd_post_seq        (64'b0),
    .cmd_hdr_valid       (1'b0),
    .cmd_hdr_key         (62'b0),
    .cmd_retire_valid    (1'b0),
    .cmd_retire_entry    (6'b0),
    .cmd_flush           (1'b0),
    .res_valid           (tile_res_valid),
    .res_seq             (tile_res_seq),
    .res_entry           (tile_res_entry)
  );

  // Chain lengths from the chain definitions, length times two plus the inversion
  logic [31:0] top_chain [TOP_CHAINS];
  logic [31:0] tile_chain [TILE_CHAINS];

  // Top-level cells of the chain definitions, each with its chain, position and inversion
  `include "scan_shift_probes.svh"
  logic [31:0] probe_place [PROBES];

  // Pattern: 0011 repeated, a single 1 between zeros, then the chain number
  function automatic logic pattern(input int chain, input int position);
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    if (position < 32) return position % 4 >= 2;
    if (position < 65) return position == 48;
    return 1'((chain >> (position - 65)) & 1);
  endfunction

  int errors;
  int longest;
  int shifts;
  int top_checked [TOP_CHAINS];
  int top_wrong [TOP_CHAINS];
  int tile_checked [TILE_CHAINS];
  int tile_wrong [TILE_CHAINS];
  int probe_checked;
  int probe_wrong;
  string chain_folder;

  initial begin
    errors = 0;
    probe_checked = 0;
    probe_wrong = 0;
    if (!$value$plusargs("chains=%s", chain_folder)) begin
      $display("scan_shift: no +chains= folder given");
      $display("scan_shift: FAIL");
      $finish;
    end
    $readmemh({chain_folder, "/chains_top.mem"}, top_chain);
    $readmemh({chain_folder, "/chains_block.mem"}, tile_chain);
    $readmemh({chain_folder, "/probes.mem"}, probe_place);
    longest = 0;
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      if (top_chain[chain] / 2 > longest) longest = top_chain[chain] / 2;
    end
    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
      if (tile_chain[chain] / 2 > longest) longest = tile_chain[chain] / 2;
    end

    // Hold the core and AXI4-Lite resets with the clock stopped
    clk = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_scan_in = '0;
    tile_test_mode = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;

    // Reset the TAP and load SCAN into its instruction register
    reset_tap();
    $display("scan_shift: entering test mode through the TAP");
    load_scan_instruction();

    // Raise scan_en while the clock is stopped
    scan_en = 1'b1;
    tile_test_mode = 1'b1;
    #(SHIFT_HALF_PS);

    // Shift every chain, checking each output once the pattern has come through
    shifts = longest + PATTERN_BITS;
    $display("scan_shift: shifting %0d cycles, longest chain %0d flops", shifts, longest);
    for (int edge_number = 0; edge_number < shifts; edge_number++) begin
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_number);
      end
      for (int chain = 0; chain < TILE_CHAINS; chain++) begin
        tile_scan_in[chain] = pattern(100 + chain, edge_number);
      end
      #(SHIFT_HALF_PS) clk = 1'b1;
      #(SHIFT_HALF_PS) clk = 1'b0;
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_number - int'(top_chain[chain] / 2) + 1;
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern(chain, position) ^ top_chain[chain][0];
          top_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (top_wrong[chain] == 0) begin
              $display("scan_shift: top chain %0d: bit %0d of the pattern read %b, expected %b", chain, position,
                       scan_out[chain], expected);
            end
            top_wrong[chain]++;
          end
        end
      end
      for (int chain = 0; chain < TILE_CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_number - int'(tile_chain[chain] / 2) + 1;
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern(100 + chain, position) ^ tile_chain[chain][0];
          tile_checked[chain]++;
          if (tile_scan_out[chain] !== expected) begin
            if (tile_wrong[chain] == 0) begin
              $display("scan_shift: tile chain %0d: bit %0d of the pattern read %b, expected %b", chain, position,
                       tile_scan_out[chain], expected);
            end
            tile_wrong[chain]++;
          end
        end
      end

      // Check each watched cell against the bit that its position gives
      for (int probe = 0; probe < PROBES; probe++) begin
        int chain;
        int place;
        int position;
        logic expected;
        chain = int'(probe_place[probe][31:24]);
        place = int'(probe_place[probe][23:1]);
        position = edge_number - place + 1;
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = !(pattern(chain, position) ^ probe_place[probe][0]);
          probe_checked++;
          if (probe_qn[probe] !== expected) begin
            if (probe_wrong < 10) begin
              $display("scan_shift: top chain %0d: cell %0d QN read %b at bit %0d of the pattern, expected %b",
                       chain, place, probe_qn[probe], position, expected);
            end
            probe_wrong++;
          end
        end
      end
    end

    // Report every chain
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      $display("scan_shift: top chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, top_chain[chain] / 2,
               top_checked[chain], top_wrong[chain]);
      if (top_chain[chain] / 2 == 0 || top_checked[chain] != PATTERN_BITS || top_wrong[chain] != 0) errors++;
    end
    for (int chain = 0; chain < TILE_CHAINS; chain++) begin
      $display("scan_shift: tile chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, tile_chain[chain] / 2,
               tile_checked[chain], tile_wrong[chain]);
      if (tile_chain[chain] / 2 == 0 || tile_checked[chain] != PATTERN_BITS || tile_wrong[chain] != 0) errors++;
    end
    $display("scan_shift: %0d top-level cells watched, %0d bits checked, %0d wrong", PROBES, probe_checked,
             probe_wrong);
    if (errors == 0 && probe_wrong == 0 && probe_checked == PROBES * PATTERN_BITS) begin
      $display("scan_shift: PASS, %0d chains shifted, %0d top-level cells at their defined positions",
               TOP_CHAINS + TILE_CHAINS, PROBES);
    end else begin
      $display("scan_shift: FAIL, %0d chains wrong, %0d of %0d cell bits wrong", errors, probe_wrong,
               probe_checked);
    end
    $finish;
  end

endmodule
