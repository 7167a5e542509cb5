// Zeya-TMU top-level testbench

`timescale 1ns / 1ps

module tmu_tb;

  import tmu_ref_model::*;

  // Register offsets
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_EVENTS = 8'h0C;
  localparam bit [7:0] REG_MATCH_COUNT = 8'h10;
  localparam bit [7:0] REG_NOMATCH_COUNT = 8'h14;
  localparam bit [7:0] REG_CONFIG = 8'h18;

  localparam bit [31:0] ID_VALUE = 32'h7A3C_0100;
  localparam bit [31:0] IDCODE_VALUE = 32'h17A3_C001;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN = 4'b0010;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam realtime TCK_HALF = 20.0;
  localparam realtime DONE_SETTLE = 160.0;

  // Flops from rst_n to the core, and the first of them that the AXI4-Lite slave reads
  localparam int CORE_RESET_STAGES = 8;
  localparam int SLAVE_FIRST_STAGE = 2;

  // Post key styles
  localparam int STYLE_POOL = 0;
  localparam int STYLE_TILE7 = 1;
  localparam int STYLE_UNIQUE = 2;
  localparam int STYLE_WIDE = 3;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [95:0]  hdr_data;
  logic         post_valid;
  logic         post_ready;
  logic [191:0] post_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [175:0] cpl_data;
  logic         s_axil_aresetn;
  logic         s_axil_phase;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  tmu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_data      (post_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_phase   (s_axil_phase),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control

  real     period_ns;
  string   test_name;
  int      seed;
  longint  edge_number;
  event    cycle_done;
  reference_model model;
  int      tile_entries;
  longint  watchdog_edges;

  bit failed;
  bit trace;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (edge %0d, time %0t)", reason, edge_number, $realtime);
    $finish;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // xorshift, so every simulator gives the same stimulus
  bit [31:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Stimulus controls, applied at the falling edge of clk

  bit            rst_n_drive;
  bit            aresetn_drive;
  int            post_rate;
  int            header_rate;
  int            cpl_ready_rate;
  bit            cpl_hold_low;
  int            post_style;
  int            header_match_percent;
  int            any_percent;
  bit [191:0]    post_queue[$];
  bit [95:0]     header_queue[$];
  bit            post_fired;
  bit            header_fired;
  bit [29:0]     unique_tag;
  bit [15:0]     context_pool[4];
  bit [15:0]     source_pool[4];
  bit [29:0]     tag_pool[6];
  int            pair_mode;
  bit [29:0]     pair_tag;
  int            pairs_offered;

  function automatic int key_fold(bit [15:0] value);
    return int'(value[2:0] ^ value[5:3] ^ value[8:6] ^ value[11:9] ^ value[14:12] ^ {2'b0, value[15]});
  endfunction

  function automatic bit [191:0] make_post_with(bit [15:0] context_field, bit [15:0] source, bit [29:0] tag,
                                                bit any_source, bit any_tag);
    bit [191:0] data;
    data[15:0] = context_field;
    data[31:16] = source;
    data[61:32] = tag;
    data[62] = any_source;
    data[63] = any_tag;
    data[191:64] = {random32(), random32(), random32(), random32()};
    return data;
  endfunction

  function automatic bit [191:0] make_post();
    bit [15:0] context_field;
    bit [15:0] source;
    bit [29:0] tag;
    bit any_source;
    bit any_tag;
    any_source = chance(any_percent);
    any_tag = chance(any_percent);
    case (post_style)
      STYLE_TILE7: begin
        context_field = random32();
        source = source_pool[random_below(4)];
        tag = tag_pool[random_below(6)];
        context_field[2:0] = context_field[2:0] ^ 3'(key_fold(context_field ^ (any_source ? 16'h0 : source))) ^ 3'd7;
      end
      STYLE_UNIQUE: begin
        unique_tag++;
        context_field = random32();
        source = random32();
        tag = unique_tag;
        any_source = 0;
        any_tag = 0;
      end
      STYLE_WIDE: begin
        context_field = random32();
        source = random32();
        tag = tag_pool[random_below(6)];
      end
      default: begin
        context_field = context_pool[random_below(4)];
        source = source_pool[random_below(4)];
        tag = tag_pool[random_below(6)];
      end
    endcase
    return make_post_with(context_field, source, tag, any_source, any_tag);
  endfunction

  // Context that homes a key with this source to the given tile
  function automatic bit [15:0] context_for_tile(bit [15:0] base, bit [15:0] source, int tile);
    bit [15:0] context_field;
    context_field = base;
    context_field[2:0] = context_field[2:0] ^ 3'(key_fold(context_field ^ source)) ^ 3'(tile);
    return context_field;
  endfunction

  function automatic bit [95:0] make_header_key(bit [61:0] key);
    bit [95:0] data;
    data[61:0] = key;
    data[95:62] = {random32(), random32()};
    return data;
  endfunction

  function automatic bit [95:0] make_header();
    bit [61:0] key;
    if (model != null && model.held.size() > 0 && chance(header_match_percent)) begin
      receive_t receive;
      receive = model.held[random_below(model.held.size())];
      key = receive.key;
      if (receive.any_source) key[31:16] = source_pool[random_below(4)];
      if (receive.any_tag) key[61:32] = tag_pool[random_below(6)];
    end else begin
      key[15:0] = context_pool[random_below(4)];
      key[31:16] = source_pool[random_below(4)];
      key[61:32] = tag_pool[random_below(6)];
    end
    return make_header_key(key);
  endfunction

  // AXI4-Lite master state

  typedef struct {
    int        id;
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    longint    accept_edge;
    longint    response_edge;
    bit        presented;
  } axil_request_t;

  axil_request_t write_queue[$];
  axil_request_t read_queue[$];
  axil_request_t write_current;
  axil_request_t read_current;
  int            write_state;
  int            read_state;
  int            axil_next_id;
  int            bready_rate;
  int            rready_rate;
  bit            axil_done[int];
  bit [1:0]      axil_resp[int];
  longint        axil_accept[int];
  longint        axil_response_edge[int];
  bit [31:0]     axil_data[int];
  bit            axil_dropped[int];
  bit            aw_fired;
  bit            ar_fired;
  bit            b_fired;
  bit            r_fired;
  bit            axil_write_outstanding;
  bit            axil_read_outstanding;
  longint        flush_write_b_edge;

  // Reset tracking and checks state

  bit     rst_stage[CORE_RESET_STAGES + 1];
  bit     axil_s0;
  bit     axil_s1;
  bit     core_reset_now;
  bit     stage_holds_reset;
  bit     stage_held_last_axil;
  int     choice_due;
  longint last_accept_edge;
  bit     core_reset_prev;
  bit     axil_reset_now;
  bit     axil_reset_prev;
  int     core_reset_edges;
  int     axil_reset_edges;
  bit     armed;
  bit     axil_armed;
  bit     phase_prev;
  longint last_header_edge;
  bit     cpl_valid_prev;
  bit     cpl_taken_prev;
  bit [175:0] cpl_data_prev;
  longint completions_checked;
  longint headers_accepted;
  longint posts_accepted;
  longint core_reset_release_edge;
  longint axil_reset_release_edge;
  realtime core_reset_time;
  longint  core_reset_entry_edge;

  // Flush and MBIST hold tracking
  bit      flush_unresolved;
  longint  flush_request_edge;
  longint  flush_resolved_edge;
  bit      mbist_unresolved;
  realtime mbist_request_time;
  longint  mbist_request_edge;
  realtime mbist_start_time;
  bit      hold_active;
  bit      hold_is_mbist;
  longint  hold_start_edge;
  realtime hold_start_time;
  longint  hold_release_edge;
  realtime hold_release_time;
  bit      hold_seen_since_request;
  bit      mbist_aborted;
  bit      mbist_abort_before_discard;
  int      mbist_state;
  realtime mbist_state_time;
  longint  last_discard_edge;
  longint  flush_discards;
  longint  mbist_discards;

  localparam int MBIST_CLEARED = 0;
  localparam int MBIST_RUNNING = 1;
  localparam int MBIST_FINISHED = 2;
  localparam int MBIST_ABORTED = 3;

  // Register model
  bit [1:0] events_expected;
  longint   events_change_edge;
  longint   match_read_sum;
  longint   nomatch_read_sum;
  longint   match_clear_edge;
  longint   nomatch_clear_edge;
  bit       match_uncertain;
  bit       nomatch_uncertain;
  longint   matched_edges[$];
  longint   unmatched_edges[$];
  longint   last_transfer_edge;
  longint   last_pending_edge;

  // TAP
  bit       test_mode;
  bit       relaxed_streams;
  bit       start_bit;
  realtime  tck_fall_time;
  realtime  trst_change_time;
  bit       tdo_checking;

  // Faulty macro, from the same plusargs as the fault model
  bit       fault_expected;
  int       fault_macro;
  int       fault_address;
  int       fault_bit;
  int       fault_value;
  int       fault_aggressor;

  // Workload figure
  longint   full_header_edges[$];

  // Same-edge pairs
  int       pairs_same_edge;

  // Clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drive inputs for the next rising edge, then judge that edge

  always @(negedge clk) begin
    drive_inputs();
    #(period_ns / 4.0);
    judge_edge();
    -> cycle_done;
  end

  task automatic drive_inputs();
    rst_n = rst_n_drive;
    s_axil_aresetn = aresetn_drive;

    // Post stream
    if (post_fired) begin
      post_valid = 1'b0;
      post_fired = 1'b0;
    end
    if (!post_valid && pair_mode == 0) begin
      if (post_queue.size() > 0) begin
        post_data = post_queue.pop_front();
        post_valid = 1'b1;
      end else if (post_rate > 0 && chance(post_rate)) begin
        post_data = make_post();
        post_valid = 1'b1;
      end
    end

    // Header stream
    if (header_fired) begin
      hdr_valid = 1'b0;
      header_fired = 1'b0;
    end
    if (pair_mode != 0) begin
      drive_pair();
    end else if (!hdr_valid) begin
      if (header_queue.size() > 0) begin
        hdr_data = header_queue.pop_front();
        hdr_valid = 1'b1;
      end else if (header_rate > 0 && chance(header_rate)) begin
        hdr_data = make_header();
        hdr_valid = 1'b1;
      end
    end

    // Completion stream
    cpl_ready = !cpl_hold_low && chance(cpl_ready_rate);

    // AXI4-Lite, changed only after an axil_clk edge
    if (!s_axil_phase || !axil_armed || axil_reset_now || !aresetn_drive) begin
      drive_axil();
    end
  endtask

  // Post and header with one fresh key, offered for the edge at which hdr_ready rises, then a header that takes
  // the post
  task automatic drive_pair();
    longint next_edge;
    next_edge = edge_number + 1;
    if (post_valid || hdr_valid || next_edge < last_header_edge + 11 || model.outstanding() >= 2) return;
    if (pair_mode == 1) begin
      bit [191:0] post;
      unique_tag++;
      pair_tag = unique_tag;
      post = make_post_with(16'h5A5A, 16'h0101, pair_tag, 1'b0, 1'b0);
      post_data = post;
      post_valid = 1'b1;
      hdr_data = make_header_key(post[61:0]);
      hdr_valid = 1'b1;
      pairs_offered++;
      pair_mode = 2;
    end else begin
      hdr_data = make_header_key({pair_tag, 16'h0101, 16'h5A5A});
      hdr_valid = 1'b1;
      pair_mode = 1;
    end
  endtask

  task automatic drive_axil();
    // Write channel
    if (write_state == 1 && aw_fired) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      write_state = 2;
    end
    if (write_state == 2 && b_fired) begin
      write_state = 0;
    end
    if (write_state == 0 && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      s_axil_awaddr = write_current.address;
      s_axil_wdata = write_current.data;
      s_axil_wstrb = write_current.strobe;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      write_state = 1;
    end
    s_axil_bready = chance(bready_rate);

    // Read channel
    if (read_state == 1 && ar_fired) begin
      s_axil_arvalid = 1'b0;
      read_state = 2;
    end
    if (read_state == 2 && r_fired) begin
      read_state = 0;
    end
    if (read_state == 0 && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      s_axil_araddr = read_current.address;
      s_axil_arvalid = 1'b1;
      read_state = 1;
    end
    s_axil_rready = chance(rready_rate);
    aw_fired = 1'b0;
    ar_fired = 1'b0;
    b_fired = 1'b0;
    r_fired = 1'b0;
  endtask

  // Judge one rising edge of clk

  task automatic judge_edge();
    bit post_fire;
    bit header_fire;
    bit cpl_fire;
    int outstanding;
    bit post_low_forced;
    bit header_low_forced;
    bit unresolved;

    edge_number++;

    // Step the core reset stages, stage 0 being rst_n as sampled at this edge
    for (int stage = CORE_RESET_STAGES; stage > 0; stage--) rst_stage[stage] = rst_stage[stage - 1];
    rst_stage[0] = rst_n;
    core_reset_prev = core_reset_now;
    core_reset_now = !rst_stage[CORE_RESET_STAGES];
    stage_holds_reset = 1'b0;
    for (int stage = SLAVE_FIRST_STAGE; stage <= CORE_RESET_STAGES; stage++) begin
      if (!rst_stage[stage]) stage_holds_reset = 1'b1;
    end
    axil_reset_prev = axil_reset_now;
    // Synchronize the AXI4-Lite reset at axil_clk edges only, as the slave does
    if (s_axil_phase) begin
      axil_reset_now = !axil_s1;
      axil_s1 = axil_s0;
      axil_s0 = s_axil_aresetn;
    end
    core_reset_edges = core_reset_now ? core_reset_edges + 1 : 0;
    axil_reset_edges = axil_reset_now ? axil_reset_edges + 1 : 0;
    if (core_reset_edges >= 4) armed = 1'b1;
    if (axil_reset_edges >= 4) axil_armed = 1'b1;
    if (edge_number > watchdog_edges) fail("watchdog: run did not finish");

    judge_axil();

    if (!armed) begin
      cpl_valid_prev = 1'b0;
      return;
    end

    post_fire = post_valid && post_ready;
    header_fire = hdr_valid && hdr_ready;
    cpl_fire = cpl_valid && cpl_ready;

    // Core reset
    if (core_reset_now) begin
      if (!core_reset_prev) enter_core_reset();
      if (post_ready !== 1'b0) fail("post_ready high while the core is in reset");
      if (hdr_ready !== 1'b0) fail("hdr_ready high while the core is in reset");
      if (cpl_valid !== 1'b0) fail("cpl_valid high while the core is in reset");
      cpl_valid_prev = 1'b0;
      if (post_fire) post_fired = 1'b1;
      if (header_fire) header_fired = 1'b1;
      return;
    end
    if (core_reset_prev) core_reset_release_edge = edge_number;

    model.advance(edge_number);
    outstanding = model.outstanding();

    // Completion stream
    if (cpl_valid === 1'b1) begin
      if (!cpl_valid_prev || cpl_taken_prev) begin
        if (!model.present(edge_number, cpl_data)) fail(model.last_error);
        last_pending_edge = edge_number;
      end else if (cpl_data !== cpl_data_prev) begin
        fail($sformatf("cpl_data changed while cpl_valid waited: %h then %h", cpl_data_prev, cpl_data));
      end
      if (cpl_fire) begin
        model.take();
        completions_checked++;
      end
    end else if (cpl_valid !== 1'b0) begin
      fail("cpl_valid unknown");
    end else if (cpl_valid_prev && !cpl_taken_prev) begin
      fail("cpl_valid fell before the completion was taken");
    end
    cpl_valid_prev = cpl_valid;
    cpl_taken_prev = cpl_fire;
    cpl_data_prev = cpl_data;

    // Ports held by a flush or an MBIST run
    unresolved = flush_unresolved || mbist_unresolved;
    if (hold_active && (post_ready === 1'b1 || hdr_ready === 1'b1)) begin
      end_hold();
    end else if (!hold_active && unresolved && !relaxed_streams) begin
      bit post_explained;
      bit header_explained;
      post_explained = (edge_number == last_header_edge + 7) || model.ready_free_entries() == 0;
      header_explained = (edge_number - last_header_edge <= 10) || outstanding >= 2;
      if ((post_ready === 1'b0 && !post_explained) || (hdr_ready === 1'b0 && !header_explained)) begin
        begin_hold();
      end
    end

    // Ready conditions
    post_low_forced = hold_active || (edge_number == last_header_edge + 7) || model.ready_free_entries() == 0;
    header_low_forced = hold_active || (edge_number - last_header_edge <= 10) || outstanding >= 2;
    if (post_ready !== 1'b0 && post_ready !== 1'b1) fail("post_ready unknown");
    if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1) fail("hdr_ready unknown");
    if (post_low_forced && post_ready) begin
      if (hold_active) fail("post_ready high while the ports are held");
      if (edge_number == last_header_edge + 7) fail("post_ready high at n + 7 after a header");
      fail($sformatf("post_ready high with every entry held or reserved (%0d receives, %0d entries not yet released)",
                     model.held_count(), model.pending.size() + model.released.size()));
    end
    if (header_low_forced && hdr_ready) begin
      if (hold_active) fail("hdr_ready high while the ports are held");
      if (outstanding >= 2) fail($sformatf("hdr_ready high with %0d completions held or in flight", outstanding));
      fail($sformatf("hdr_ready high %0d edges after a header", edge_number - last_header_edge));
    end
    if (!relaxed_streams) begin
      if (!unresolved && edge_number - hold_release_edge <= 4
          && ((!post_low_forced && !post_ready) || (!header_low_forced && !hdr_ready))) begin
        fail($sformatf("input ports held again %0d edges after the hold that ended at edge %0d, with nothing queued",
                       edge_number - hold_release_edge, hold_release_edge));
      end
      if (!post_low_forced && !unresolved && !post_ready) begin
        fail($sformatf("post_ready low with %0d entries free", model.ready_free_entries()));
      end
      if (!header_low_forced && !unresolved && !hdr_ready) begin
        fail("hdr_ready low with no condition that lowers it");
      end
    end

    if (trace) begin
      $display("edge %0d: post %b/%b header %b/%b cpl %b/%b held %0d pending %0d outstanding %0d", edge_number,
               post_valid, post_ready, hdr_valid, hdr_ready, cpl_valid, cpl_ready, model.held_count(),
               model.pending.size(), outstanding);
    end

    // Transfers, headers first
    if (header_fire) begin
      completion_t completion;
      if (model.held_count() >= model.capacity() - 1) full_header_edges.push_back(edge_number);
      completion = model.header(edge_number, hdr_data);
      if (completion.matched) matched_edges.push_back(edge_number);
      else unmatched_edges.push_back(edge_number);
      last_header_edge = edge_number;
      headers_accepted++;
      header_fired = 1'b1;
      last_transfer_edge = edge_number;
      if (post_fire && post_data[61:0] == hdr_data[61:0]) pairs_same_edge++;
    end
    if (post_fire) begin
      if (!model.post(edge_number, post_data)) fail("post accepted with no entry free");
      posts_accepted++;
      post_fired = 1'b1;
      last_transfer_edge = edge_number;
    end
  endtask

  task automatic enter_core_reset();
    // Expect the last request to have been answered first, at edge t + 4
    if (edge_number - last_accept_edge < 5) begin
      fail($sformatf("core reset entered at edge %0d, %0d edges after the AXI4-Lite handshake at edge %0d", edge_number,
                     edge_number - last_accept_edge, last_accept_edge));
    end
    core_reset_entry_edge = edge_number;
    model.reset();
    last_header_edge = -100;
    hold_active = 1'b0;
    flush_unresolved = 1'b0;
    mbist_unresolved = 1'b0;
    mbist_state = MBIST_CLEARED;
    mbist_state_time = $realtime;
    core_reset_time = $realtime;
    events_expected = 2'b00;
    events_change_edge = edge_number;
    match_read_sum = 0;
    nomatch_read_sum = 0;
    match_clear_edge = -1;
    nomatch_clear_edge = -1;
    match_uncertain = 1'b0;
    nomatch_uncertain = 1'b0;
    matched_edges.delete();
    unmatched_edges.delete();
    full_header_edges.delete();
  endtask

  task automatic begin_hold();
    hold_active = 1'b1;
    hold_start_edge = edge_number;
    hold_start_time = $realtime;
    hold_seen_since_request = 1'b1;
    hold_is_mbist = mbist_unresolved && (!flush_unresolved || mbist_request_edge < flush_request_edge);
    $display("hold of the ports begins at edge %0d (%s)", edge_number, hold_is_mbist ? "MBIST" : "flush");
  endtask

  // A flush written at axil_clk edge n is seen by the sequencer from edge n + 3, and an operation that ends at edge
  // r - 1 releases the ports at edge r, so a flush written by edge r - 4 follows the operation in the same hold. A
  // start takes about four clk edges through its synchronizer, so six edges of margin are left for it.
  function automatic bit flush_queued();
    return flush_unresolved && flush_request_edge <= edge_number - 4;
  endfunction

  function automatic bit start_queued();
    return mbist_unresolved && mbist_start_time < $realtime - 6.0 * period_ns;
  endfunction

  // End the hold, together with every operation handed over inside it
  task automatic end_hold();
    hold_active = 1'b0;
    hold_release_edge = edge_number;
    hold_release_time = $realtime;
    if (hold_is_mbist) begin
      end_mbist();
      if (flush_queued()) end_flush();
    end else begin
      end_flush();
      if (start_queued()) end_mbist();
    end
    last_discard_edge = edge_number;
    events_change_edge = edge_number;
  endtask

  // The first operation to reach its discard takes every receive, so the ones after it find none
  task automatic end_mbist();
    int discarded;
    if (mbist_aborted && mbist_abort_before_discard) begin
      discarded = 0;
      mbist_state = MBIST_ABORTED;
    end else begin
      discarded = model.discard();
      if (discarded > 0) events_expected[0] = 1'b1;
      mbist_state = mbist_aborted ? MBIST_ABORTED : MBIST_FINISHED;
    end
    mbist_discards += discarded;
    mbist_state_time = $realtime;
    mbist_unresolved = 1'b0;
    $display("MBIST hold ends at edge %0d after %0d edges, %0d receives discarded%s", edge_number,
             edge_number - hold_start_edge, discarded, mbist_aborted ? " (run cancelled)" : "");
  endtask

  task automatic end_flush();
    int discarded;
    discarded = model.discard();
    if (discarded > 0) events_expected[1] = 1'b1;
    flush_discards += discarded;
    flush_unresolved = 1'b0;
    flush_resolved_edge = edge_number;
    $display("flush hold ends at edge %0d after %0d edges, %0d receives discarded", edge_number,
             edge_number - hold_start_edge, discarded);
  endtask

  // AXI4-Lite checks at axil_clk edges

  task automatic judge_axil();
    bit axil_edge;
    if (!axil_armed) begin
      phase_prev = s_axil_phase;
      return;
    end
    if (s_axil_phase !== 1'b0 && s_axil_phase !== 1'b1) fail("s_axil_phase unknown");
    if (axil_reset_prev && !axil_reset_now) axil_reset_release_edge = edge_number;
    if (axil_reset_prev && !s_axil_phase) fail("s_axil_phase low during the AXI4-Lite reset or at the edge after it");
    if (!axil_reset_now && !axil_reset_prev && s_axil_phase == phase_prev) fail("s_axil_phase does not alternate");
    phase_prev = s_axil_phase;
    axil_edge = s_axil_phase;
    if (trace && axil_edge) begin
      $display("axil edge %0d: aw %b/%b w %b/%b b %b/%b %b ar %b/%b r %b/%b %b %h core_reset %b axil_reset %b",
               edge_number, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready,
               s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_rvalid, s_axil_rready, s_axil_rresp, s_axil_rdata,
               core_reset_now, axil_reset_now);
    end

    // Transaction ended by the AXI4-Lite reset
    if (axil_reset_now && !axil_reset_prev) begin
        if (axil_write_outstanding) begin
          axil_dropped[write_current.id] = 1'b1;
          axil_done[write_current.id] = 1'b1;
          axil_write_outstanding = 1'b0;
          write_state = 0;
        end
        if (axil_read_outstanding) begin
          // Note the clear made by a counter read that was taken
          if (read_current.address[7:2] == 6'd4) match_clear_edge = read_current.accept_edge + 2;
          if (read_current.address[7:2] == 6'd5) nomatch_clear_edge = read_current.accept_edge + 2;
          axil_dropped[read_current.id] = 1'b1;
          axil_done[read_current.id] = 1'b1;
          axil_read_outstanding = 1'b0;
          read_state = 0;
        end
    end
    if (!axil_edge) return;

    // Readies and valids in reset
    if (axil_reset_now) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI4-Lite ready high during the AXI4-Lite reset");
      if (s_axil_bvalid || s_axil_rvalid) fail("AXI4-Lite response valid during the AXI4-Lite reset");
      stage_held_last_axil = stage_holds_reset;
      choice_due = 0;
      return;
    end

    // Readies around a core reset
    // A ready seen at this edge was set at the last one, which must have found every stage from 2 on released. An
    // idle slave that found them released with a request waiting must have chosen it.
    if (armed) begin
      if (core_reset_now && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI4-Lite ready high at an axil_clk edge at which the core is in reset");
      end
      if (stage_held_last_axil && (s_axil_awready || s_axil_arready)) begin
        fail("AXI4-Lite ready high after an axil_clk edge at which a core reset stage was asserted");
      end
      if (choice_due == 1 && !s_axil_awready) begin
        fail("write not chosen by the idle slave at an axil_clk edge with every core reset stage released");
      end
      if (choice_due == 2 && !s_axil_arready) begin
        fail("read not chosen by the idle slave at an axil_clk edge with every core reset stage released");
      end
    end
    stage_held_last_axil = stage_holds_reset;
    choice_due = 0;
    if (armed && !stage_holds_reset && !s_axil_awready && !s_axil_arready && !axil_write_outstanding
        && !axil_read_outstanding) begin
      if (s_axil_awvalid && s_axil_wvalid) choice_due = 1;
      else if (s_axil_arvalid) choice_due = 2;
    end

    // Ready rules
    if (s_axil_awready !== s_axil_wready) fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) fail("s_axil_awready high without both write valids");
    if ((axil_write_outstanding || axil_read_outstanding) && (s_axil_awready || s_axil_arready)) begin
      fail("AXI4-Lite ready high while a transaction is outstanding");
    end
    if (s_axil_arready && s_axil_arvalid && s_axil_awvalid && s_axil_wvalid) fail("read taken while a write was waiting");

    // Write response
    // The valid of a request taken at edge t rises at edge t + 4, so the bench first samples it at edge t + 6.
    if (s_axil_bvalid) begin
      if (!axil_write_outstanding) fail("s_axil_bvalid with no write outstanding");
      if (!write_current.presented) begin
        write_current.presented = 1'b1;
        write_current.response_edge = edge_number;
        axil_response_edge[write_current.id] = edge_number;
        axil_resp[write_current.id] = s_axil_bresp;
        if (edge_number != write_current.accept_edge + 6) begin
          fail($sformatf("write of %h taken at edge %0d answered from edge %0d, expected %0d", write_current.address,
                         write_current.accept_edge, edge_number - 2, write_current.accept_edge + 4));
        end
        judge_write_response(write_current, s_axil_bresp);
      end else if (s_axil_bresp !== axil_resp[write_current.id]) begin
        fail("s_axil_bresp changed while s_axil_bvalid waited");
      end
      if (s_axil_bready) begin
        b_fired = 1'b1;
        axil_write_outstanding = 1'b0;
        axil_done[write_current.id] = 1'b1;
      end
    end else if (axil_write_outstanding && write_current.presented) begin
      fail("s_axil_bvalid fell before the response was taken");
    end

    // Read response
    if (s_axil_rvalid) begin
      if (!axil_read_outstanding) fail("s_axil_rvalid with no read outstanding");
      if (!read_current.presented) begin
        read_current.presented = 1'b1;
        read_current.response_edge = edge_number;
        axil_response_edge[read_current.id] = edge_number;
        axil_resp[read_current.id] = s_axil_rresp;
        axil_data[read_current.id] = s_axil_rdata;
        if (edge_number != read_current.accept_edge + 6) begin
          fail($sformatf("read of %h taken at edge %0d answered from edge %0d, expected %0d", read_current.address,
                         read_current.accept_edge, edge_number - 2, read_current.accept_edge + 4));
        end
        judge_read_response(read_current, s_axil_rresp, s_axil_rdata);
      end else if (s_axil_rresp !== axil_resp[read_current.id] || s_axil_rdata !== axil_data[read_current.id]) begin
        fail("s_axil_rdata or s_axil_rresp changed while s_axil_rvalid waited");
      end
      if (s_axil_rready) begin
        r_fired = 1'b1;
        axil_read_outstanding = 1'b0;
        axil_done[read_current.id] = 1'b1;
      end
    end else if (axil_read_outstanding && read_current.presented) begin
      fail("s_axil_rvalid fell before the response was taken");
    end

    // Requests
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready) begin
      if (write_state != 1) fail("bench: write accepted with none offered");
      if (core_reset_now && armed) begin
        fail($sformatf("write of %h taken at an axil_clk edge at which the core is in reset", s_axil_awaddr));
      end
      aw_fired = 1'b1;
      write_current.accept_edge = edge_number;
      write_current.presented = 1'b0;
      axil_accept[write_current.id] = edge_number;
      last_accept_edge = edge_number;
      axil_write_outstanding = 1'b1;
      apply_write(write_current);
    end
    if (s_axil_arvalid && s_axil_arready) begin
      if (read_state != 1) fail("bench: read accepted with none offered");
      if (core_reset_now && armed) begin
        fail($sformatf("read of %h taken at an axil_clk edge at which the core is in reset", s_axil_araddr));
      end
      ar_fired = 1'b1;
      read_current.accept_edge = edge_number;
      read_current.presented = 1'b0;
      axil_accept[read_current.id] = edge_number;
      last_accept_edge = edge_number;
      axil_read_outstanding = 1'b1;
    end
  endtask

  function automatic bit mapped(bit [7:0] address);
    return address[7:2] <= 6'd6;
  endfunction

  function automatic bit writable(bit [7:0] address);
    return address[7:2] == 6'd1 || address[7:2] == 6'd3;
  endfunction

  // Register file side effects of an accepted write
  task automatic apply_write(axil_request_t request);
    if (!mapped(request.address) || !writable(request.address) || request.strobe != 4'hF) return;
    if (request.address[7:2] == 6'd1 && request.data[0]) begin
      if (!flush_unresolved) begin
        flush_unresolved = 1'b1;
        flush_request_edge = edge_number;
        hold_seen_since_request = hold_active;
        flush_write_b_edge = -1;
      end
    end
    if (request.address[7:2] == 6'd3 && request.data[1:0] != 2'b00) begin
      events_expected = events_expected & ~request.data[1:0];
      events_change_edge = edge_number;
    end
  endtask

  task automatic judge_write_response(axil_request_t request, bit [1:0] response);
    bit [1:0] wanted;
    wanted = (mapped(request.address) && writable(request.address) && request.strobe == 4'hF) ? 2'b00 : 2'b10;
    if (response !== wanted) begin
      fail($sformatf("write of %h data %h strobe %b: response %b, expected %b", request.address, request.data,
                     request.strobe, response, wanted));
    end
    if (request.address[7:2] == 6'd1 && flush_unresolved) flush_write_b_edge = edge_number;
  endtask

  function automatic longint count_before(ref longint edges[$], input longint limit);
    longint count;
    count = 0;
    foreach (edges[i]) begin
      if (edges[i] < limit) count++;
    end
    return count;
  endfunction

  task automatic judge_read_response(axil_request_t request, bit [1:0] response, bit [31:0] data);
    bit [31:0] wanted;
    bit [31:0] care;
    bit quiet;
    if (!mapped(request.address)) begin
      if (response !== 2'b10 || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h: response %b data %h", request.address, response, data));
      end
      return;
    end
    if (response !== 2'b00) fail($sformatf("read of %h: response %b", request.address, response));
    wanted = 32'h0;
    care = 32'hFFFF_FFFF;
    quiet = (last_transfer_edge < request.accept_edge - 30) && (last_pending_edge < request.accept_edge - 30)
         && model.pending.size() == 0 && !hold_active && !flush_unresolved && !mbist_unresolved
         && last_discard_edge < request.accept_edge - 4;
    case (request.address[7:2])
      6'd0: wanted = ID_VALUE;
      6'd1: begin
        if (flush_unresolved) begin
          // A flush that holds the ports with a run queued behind it may already have ended
          if (!(flush_write_b_edge >= 0 && request.accept_edge > flush_write_b_edge
                && ((hold_active && (hold_is_mbist || !mbist_unresolved))
                    || (!hold_active && !hold_seen_since_request)))) begin
            care[0] = 1'b0;
          end else begin
            wanted[0] = 1'b1;
          end
          if (!data[0] && !hold_active && hold_seen_since_request && request.accept_edge > hold_release_edge) begin
            flush_unresolved = 1'b0;
            flush_resolved_edge = edge_number;
            $display("flush ended inside the previous hold");
          end
        end else if (flush_resolved_edge >= request.accept_edge) begin
          care[0] = 1'b0;
        end
      end
      6'd2: begin
        wanted[18] = test_mode;
        if (!quiet) care[8:0] = 9'h0;
        else wanted[8:0] = 9'(model.status_held());
        if (flush_unresolved || flush_resolved_edge >= request.accept_edge) care[16] = 1'b0;
        if (mbist_unresolved || hold_release_edge >= request.accept_edge) care[17] = 1'b0;
        if (!relaxed_streams && data[16] && data[17]) begin
          fail($sformatf("STATUS %h shows a flush and an MBIST run at once", data));
        end

        // One operation holds the ports at a time, and a queued one takes over at the edge the last one ends
        if (hold_active && hold_start_edge < request.accept_edge) begin
          if (!data[16] && !data[17]) begin
            fail($sformatf("STATUS %h shows neither a flush nor an MBIST run while the ports are held", data));
          end
          if (hold_is_mbist && !flush_unresolved) begin
            care[17:16] = 2'b11;
            wanted[17:16] = 2'b10;
          end
          if (!hold_is_mbist && !mbist_unresolved) begin
            care[17:16] = 2'b11;
            wanted[17:16] = 2'b01;
          end
        end
        if (relaxed_streams) care[16:0] = '0;
      end
      6'd3: begin
        wanted[1:0] = events_expected;
        if (flush_unresolved || events_change_edge >= request.accept_edge - 2) care[1] = 1'b0;
        if (mbist_unresolved || events_change_edge >= request.accept_edge - 2) care[0] = 1'b0;
      end
      6'd4: begin
        judge_counter(request, data, matched_edges, match_read_sum, match_uncertain, match_clear_edge, "MATCH_COUNT");
        return;
      end
      6'd5: begin
        judge_counter(request, data, unmatched_edges, nomatch_read_sum, nomatch_uncertain, nomatch_clear_edge,
                      "NOMATCH_COUNT");
        return;
      end
      6'd6: begin
        wanted = {20'h0, 4'd8, 8'(tile_entries)};
        if (tile_entries == 0) care[7:0] = 8'h0;
      end
      default: ;
    endcase
    if ((data & care) !== (wanted & care)) begin
      fail($sformatf("read of %h: data %h, expected %h under mask %h", request.address, data, wanted, care));
    end
  endtask

  // Counts of completions from headers accepted since the reset, less what earlier reads returned
  // A read dropped by the AXI4-Lite reset after its handshake still cleared the counter two edges later, and a
  // completion from a header up to 30 edges before that clear may have been counted after it.
  task automatic judge_counter(axil_request_t request, bit [31:0] data, ref longint edges[$], ref longint read_sum,
                               ref bit uncertain, ref longint clear_edge, input string name);
    longint lowest;
    longint highest;
    highest = edges.size() - read_sum;
    lowest = count_before(edges, request.accept_edge - 30) - read_sum;
    if (lowest < 0) lowest = 0;
    if (uncertain) begin
      if (lowest != highest) fail($sformatf("bench: %s read after a dropped read must be quiet", name));
      if (clear_edge >= 0) begin
        lowest = edges.size() - count_before(edges, clear_edge);
        highest = edges.size() - count_before(edges, clear_edge - 29);
        if (longint'(data) < lowest || longint'(data) > highest) begin
          fail($sformatf("%s read %0d after a dropped read that cleared it at edge %0d, expected between %0d and %0d",
                         name, data, clear_edge, lowest, highest));
        end
      end else if (data != highest && data != 0) begin
        fail($sformatf("%s read %0d after a dropped read, expected %0d or 0", name, data, highest));
      end
      read_sum = edges.size();
      uncertain = 1'b0;
      clear_edge = -1;
      return;
    end
    if (longint'(data) < lowest || longint'(data) > highest) begin
      fail($sformatf("%s read %0d, expected between %0d and %0d", name, data, lowest, highest));
    end
    read_sum += data;
  endtask

  // AXI4-Lite tasks

  task automatic axil_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response);
    axil_request_t request;
    request = '{default: 0};
    request.id = axil_next_id++;
    request.write = 1'b1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    write_queue.push_back(request);
    while (!axil_done.exists(request.id)) cycles(1);
    response = axil_resp.exists(request.id) ? axil_resp[request.id] : 2'bxx;
    cycles(1);
  endtask

  task automatic axil_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response);
    axil_request_t request;
    request = '{default: 0};
    request.id = axil_next_id++;
    request.address = address;
    read_queue.push_back(request);
    while (!axil_done.exists(request.id)) cycles(1);
    response = axil_resp.exists(request.id) ? axil_resp[request.id] : 2'bxx;
    data = axil_data.exists(request.id) ? axil_data[request.id] : 32'h0;
    cycles(1);
  endtask

  // Request whose response only the checks look at
  function automatic axil_request_t make_request(bit write, bit [7:0] address, bit [31:0] data);
    axil_request_t request;
    request = '{default: 0};
    request.id = axil_next_id++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = 4'hF;
    return request;
  endfunction

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit [1:0] response;
    axil_read(address, data, response);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [1:0] response;
    axil_write(address, data, 4'hF, response);
  endtask

  // TAP tasks

  always @(jtag_tdo) begin
    if (trace) $display("jtag_tdo %b at %0t, tck %b", jtag_tdo, $realtime, jtag_tck);
    if (tdo_checking && jtag_trst_n && $realtime != tck_fall_time && $realtime != trst_change_time) begin
      fail("jtag_tdo changed away from a falling edge of jtag_tck");
    end
  end

  always @(jtag_trst_n) trst_change_time = $realtime;

  task automatic tck_cycle(bit tms, bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    if (trace) $display("tck rise at %0t: tms %b tdi %b tdo %b", $realtime, tms, tdi, tdo);
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
    tck_fall_time = $realtime;
  endtask

  task automatic tck_move(bit tms);
    bit ignored;
    tck_cycle(tms, 1'b0, ignored);
  endtask

  // Reset by TMS: five rising edges with TMS high, then Run-Test/Idle
  task automatic tap_tms_reset();
    repeat (5) tck_move(1'b1);
    tap_reset_event();
    tck_move(1'b0);
    tap_in_reset = 1'b0;
  endtask

  bit tap_in_reset;

  // Move from Test-Logic-Reset to Run-Test/Idle
  task automatic tap_idle();
    if (tap_in_reset) tck_move(1'b0);
    tap_in_reset = 1'b0;
  endtask

  task automatic tap_trst(realtime width);
    jtag_trst_n = 1'b0;
    tap_reset_event();
    tap_in_reset = 1'b1;
    #(width);
    jtag_trst_n = 1'b1;
  endtask

  task automatic tap_reset_event();
    test_mode = 1'b0;
    start_bit = 1'b0;
    if (mbist_unresolved && !mbist_aborted) begin
      mbist_aborted = 1'b1;
      mbist_abort_before_discard = model.outstanding() > 0 || !hold_active;
      $display("TAP reset during an MBIST run at edge %0d, %s", edge_number,
               mbist_abort_before_discard ? "before the discard" : "after the discard");
    end
  endtask

  // IR scan from Run-Test/Idle back to Run-Test/Idle, checks the captured 4'b0001
  task automatic tap_ir_scan(bit [3:0] instruction);
    bit [3:0] captured;
    bit tdo;
    tap_idle();
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tck_move(1'b1);
    if (instruction == IR_SCAN) test_mode = 1'b1;
    tck_move(1'b0);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // DR scan of up to 64 bits, least significant bit first
  task automatic tap_dr_scan(int length, bit [63:0] shift_in, output bit [63:0] shift_out);
    bit tdo;
    shift_out = '0;
    tap_idle();
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, shift_in[i], tdo);
      shift_out[i] = tdo;
    end
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  // IR scan that enters Exit1-IR straight from Capture-IR, then shifts in two halves with Pause-IR between them
  // and leaves from Exit2-IR
  task automatic tap_ir_scan_paused(bit [3:0] instruction);
    bit [3:0] captured;
    bit tdo;
    tap_idle();
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 1 || i == 3, instruction[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        tck_move(1'b0);
        tck_move(1'b1);
        tck_move(1'b0);
      end
    end
    tck_move(1'b0);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR through Pause-IR gave %b, expected 0001", captured));
  endtask

  // IR scan from Capture-IR through Exit1-IR to Update-IR with no shift, which loads the captured 4'b0001
  task automatic tap_ir_capture_update();
    tap_idle();
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  // DR scan that enters Exit1-DR straight from Capture-DR, visits Pause-DR before and in the middle of the shift,
  // and leaves through Pause-DR and Exit2-DR
  task automatic tap_dr_scan_paused(int length, int split, bit [63:0] shift_in, output bit [63:0] shift_out);
    bit tdo;
    shift_out = '0;
    tap_idle();
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == split - 1 || i == length - 1, shift_in[i], tdo);
      shift_out[i] = tdo;
      if (i == split - 1 && i != length - 1) begin
        tck_move(1'b0);
        repeat (3) tck_move(1'b0);
        tck_move(1'b1);
        tck_move(1'b0);
      end
    end
    tck_move(1'b0);
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  task automatic read_idcode_current();
    bit [63:0] value;
    tap_dr_scan(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));
  endtask

  task automatic write_start_bit(bit value);
    bit [63:0] captured;
    bit old_value;
    tap_ir_scan(IR_MBIST_CTRL);
    old_value = start_bit;

    // Expect the run from before the scan, because it starts at Update-DR
    // A start written while the ports are held is carried out inside the same hold.
    if (value && !start_bit) begin
      mbist_unresolved = 1'b1;
      mbist_request_time = $realtime;
      mbist_request_edge = edge_number;
      // Keep the start out of any hold that ends during the scan
      mbist_start_time = 1.0e12;
      mbist_aborted = 1'b0;
      mbist_abort_before_discard = 1'b0;
      mbist_state = MBIST_RUNNING;
      mbist_state_time = $realtime;
      hold_seen_since_request = hold_active;
      $display("MBIST start written at edge %0d%s", edge_number, hold_active ? ", ports already held" : "");
    end
    start_bit = value;
    tap_dr_scan(1, {63'h0, value}, captured);
    if (captured[0] !== old_value) fail($sformatf("MBIST_CTRL captured %b, expected %b", captured[0], old_value));

    // Note the rising edge that left Update-DR
    if (value && !old_value) mbist_start_time = $realtime - TCK_HALF;
  endtask

  // Reads MBIST_STATUS (instruction already loaded) and checks done and fail
  task automatic read_mbist_status(output bit [11:0] status);
    bit [63:0] captured;
    realtime capture_time;
    tap_idle();
    tck_move(1'b1);
    tck_move(1'b0);
    capture_time = $realtime;
    tck_move(1'b0);
    for (int i = 0; i < 12; i++) begin
      bit tdo;
      tck_cycle(i == 11, 1'b0, tdo);
      captured[i] = tdo;
    end
    tck_move(1'b1);
    tck_move(1'b0);
    status = captured[11:0];
    if (!fault_expected && status[1]) fail("MBIST_STATUS reports a failure on fault-free macros");
    if (fault_expected && status[0] && status[11:1] !== {8'(fault_address), 2'(fault_macro), 1'b1}) begin
      fail($sformatf("MBIST_STATUS %h with done set, expected fail in macro %0d at address %0d", status, fault_macro,
                     fault_address));
    end
    case (mbist_state)
      MBIST_CLEARED, MBIST_ABORTED: begin
        if (capture_time > mbist_state_time + DONE_SETTLE && status[0]) fail("MBIST done set with no finished run");
      end
      MBIST_RUNNING: begin
        if (hold_seen_since_request && capture_time > hold_start_time + DONE_SETTLE
            && capture_time > mbist_start_time + DONE_SETTLE && status[0]) begin
          fail("MBIST done set while the run holds the ports");
        end
      end
      MBIST_FINISHED: begin
        if (capture_time > mbist_state_time + DONE_SETTLE && !status[0]) fail("MBIST done low after the run ended");
      end
      default: ;
    endcase
  endtask

  task automatic run_mbist_to_end();
    bit [11:0] status;
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    tap_ir_scan(IR_MBIST_STATUS);
    do begin
      read_mbist_status(status);
      if (edge_number > watchdog_edges) fail("watchdog: MBIST did not finish");
    end while (!(status[0] && mbist_state == MBIST_FINISHED));
    $display("MBIST run passed, status %h", status);
  endtask

  // Common sequences

  task automatic stop_traffic();
    post_rate = 0;
    header_rate = 0;
    pair_mode = 0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (post_valid || hdr_valid || post_queue.size() > 0 || header_queue.size() > 0 || model.outstanding() > 0) begin
      // Free an entry for a post that waits on full tiles
      if (post_valid && !post_fired && model.ready_free_entries() == 0 && !hdr_valid && header_queue.size() == 0 && model.held.size() > 0) begin
        header_queue.push_back(make_header_key(model.held[0].key));
      end
      cycles(1);
      guard++;
      if (guard > 5000) fail("traffic did not drain");
    end
    cycles(2);
  endtask

  task automatic core_reset(int length);
    rst_n_drive = 1'b0;
    cycles(length);
    rst_n_drive = 1'b1;
    wait_reset_passed();
  endtask

  // Wait for the first edge at which no stage holds the core reset, which is also the core's first edge out of it
  task automatic wait_reset_passed();
    do cycles(1); while (!stages_released());
  endtask

  function automatic bit stages_released();
    foreach (rst_stage[stage]) begin
      if (!rst_stage[stage]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic axil_reset(int length);
    aresetn_drive = 1'b0;
    cycles(length);
    aresetn_drive = 1'b1;
    cycles(3);
  endtask

  // Posts until every entry holds a receive
  task automatic fill_tiles(int style, int leave_free);
    int guard;
    post_style = style;
    guard = 0;
    while (model.held_count() + post_queue.size() + (post_valid && !post_fired) < model.capacity() - leave_free) begin
      post_queue.push_back(make_post());
      cycles(1);
    end
    while (post_valid || post_queue.size() > 0) begin
      cycles(1);
      guard++;
      if (guard > 2000) fail("tiles did not fill");
    end
    cycles(2);
  endtask

  // Offer one header and wait for its acceptance
  task automatic send_header(bit [61:0] key);
    longint accepted;
    accepted = headers_accepted;
    header_queue.push_back(make_header_key(key));
    while (headers_accepted == accepted) cycles(1);
  endtask

  // Offer one post and wait for its acceptance
  task automatic send_post(bit [191:0] post);
    longint accepted;
    accepted = posts_accepted;
    post_queue.push_back(post);
    while (posts_accepted == accepted) cycles(1);
  endtask

  task automatic held_keys(output bit [61:0] keys[$]);
    keys.delete();
    foreach (model.held[i]) keys.push_back(model.held[i].key);
  endtask

  // Headers for every key held before a discard, none of which may match
  task automatic probe_discarded(bit [61:0] keys[$], string cause);
    longint matched_before;
    matched_before = model.matched_total;
    foreach (keys[i]) header_queue.push_back(make_header_key(keys[i]));
    wait_idle();
    if (model.matched_total != matched_before) fail($sformatf("bench: a receive survived the %s in the model", cause));
    $display("test %s: %0d headers after the %s, none matched", test_name, keys.size(), cause);
  endtask

  task automatic check_register(bit [7:0] address, bit [31:0] wanted);
    bit [31:0] data;
    read_register(address, data);
    if (data !== wanted) fail($sformatf("register %h reads %h, expected %h", address, data, wanted));
  endtask

  task automatic drain_counters();
    bit [31:0] data;
    read_register(REG_MATCH_COUNT, data);
    read_register(REG_NOMATCH_COUNT, data);
  endtask

  task automatic begin_run();
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Lower TRST after time zero, so that the TAP sees a falling edge
    cycles(1);
    jtag_trst_n = 1'b0;
    cycles(12);
    jtag_trst_n = 1'b1;
    tap_in_reset = 1'b1;
    tdo_checking = 1'b1;
    rst_n_drive = 1'b1;
    aresetn_drive = 1'b1;
    cycles(4);
    read_register(REG_CONFIG, tile_entries_word);
    tile_entries = int'(tile_entries_word[7:0]);
    if (tile_entries < 32 || tile_entries > 48 || tile_entries_word[11:8] != 4'd8) begin
      fail($sformatf("CONFIG reads %h", tile_entries_word));
    end
    model = new(tile_entries);
    model.trace = trace;
    $display("test %s: TILE_ENTRIES %0d, %0d entries, clk period %0.3f ns", test_name, tile_entries,
             model.capacity(), period_ns);
  endtask

  bit [31:0] tile_entries_word;

  task automatic finish_run();
    stop_traffic();
    cpl_hold_low = 1'b0;
    cpl_ready_rate = 100;
    wait_idle();
    cycles(40);
    drain_counters();
    if (model.outstanding() != 0) fail("completions still expected at the end");
    $display("test %s: %0d posts, %0d headers, %0d completions checked, %0d edges", test_name, posts_accepted,
             headers_accepted, completions_checked, edge_number);
    $display("BENCH PASS");
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    bit [31:0] data;
    longint first;
    longint last;
    real interval;
    post_style = STYLE_POOL;
    any_percent = 15;
    fill_tiles(STYLE_POOL, 0);
    $display("test workload: %0d receives held", model.held_count());
    full_header_edges.delete();
    header_rate = 100;
    header_match_percent = 92;
    post_rate = 100;
    cpl_ready_rate = 100;
    for (int block = 0; block < 6; block++) begin
      cycles(450);
      read_register(block % 2 ? REG_NOMATCH_COUNT : REG_MATCH_COUNT, data);
      $display("test workload: %0d headers, %0d completions checked, %0d receives held", headers_accepted,
               completions_checked, model.held_count());
    end
    if (full_header_edges.size() < 50) fail($sformatf("only %0d headers with full tiles", full_header_edges.size()));
    first = full_header_edges[0];
    last = full_header_edges[full_header_edges.size() - 1];
    interval = real'(last - first) / real'(full_header_edges.size() - 1);
    $display("FIGURE header_interval_cycles %0.2f", interval);
    if (interval > 11.0) fail("header interval above 11 cycles");
  endtask

  task automatic test_match();
    // Specific, any-source and any-tag posts spread over every tile
    post_style = STYLE_WIDE;
    any_percent = 30;
    post_rate = 60;
    header_rate = 100;
    header_match_percent = 85;
    cpl_ready_rate = 100;
    cycles(1500);
    $display("test match: %0d completions checked across tiles", completions_checked);

    // Posts at every edge with headers at full rate, same-edge pairs on one key
    post_style = STYLE_POOL;
    any_percent = 10;
    stop_traffic();
    wait_idle();
    fill_tiles(STYLE_POOL, 120);
    pair_mode = 1;
    header_match_percent = 80;
    cycles(1200);
    pair_mode = 0;
    if (pairs_same_edge < 20) fail($sformatf("only %0d posts accepted with a matching header", pairs_same_edge));
    $display("test match: %0d same-edge post and header pairs", pairs_same_edge);
    post_rate = 100;
    header_rate = 100;
    cycles(600);
    stop_traffic();
    wait_idle();

    // One entry left, every post homed to tile 7
    core_reset(12);
    fill_tiles(STYLE_TILE7, 1);
    $display("test match: %0d receives held, all homed to tile 7", model.held_count());
    post_style = STYLE_TILE7;
    any_percent = 20;
    post_rate = 100;
    header_rate = 100;
    header_match_percent = 90;
    cycles(1500);
    $display("test match: %0d completions checked with wrapped placement", completions_checked);

    stop_traffic();
    wait_idle();
    core_reset(12);
    test_age_order();
    test_protocol_cases();
  endtask

  // Protocol model keys: one context and tag, source 0 homed to tile 0, source 1 to tile 1, any-source to tile 0
  bit [15:0] protocol_context;

  function automatic bit [15:0] protocol_source(int source);
    return source == 1 ? 16'h0209 : 16'h0208;
  endfunction

  function automatic bit [191:0] protocol_post(int source, bit any_source = 1'b0);
    return make_post_with(protocol_context, protocol_source(source), 30'h0C0D_0000, any_source, 1'b0);
  endfunction

  function automatic bit [61:0] protocol_key(int source);
    return {30'h0C0D_0000, protocol_source(source), protocol_context};
  endfunction

  // Start a protocol case from an empty unit, with cpl_ready low except where the case raises it
  task automatic protocol_begin();
    stop_traffic();
    cpl_hold_low = 1'b0;
    wait_idle();
    core_reset(4);
    cpl_hold_low = 1'b1;
  endtask

  // Drain the case, then read back every receive left, oldest first
  task automatic protocol_end(string name);
    cpl_hold_low = 1'b0;
    wait_idle();
    while (model.held.size() > 0) begin
      send_header(model.held[0].key);
      wait_idle();
    end
    $display("test match: protocol case %s, %0d completions checked", name, completions_checked);
  endtask

  task automatic check_credit(longint headers_before, string name);
    if (headers_accepted - headers_before > 2) fail($sformatf("protocol case %s: third header accepted with cpl_ready low", name));
  endtask

  // Counterexamples of the protocol model check, replayed cycle by cycle from an empty unit. A header is held
  // until accepted, so it waits for hdr_ready where the RTL loop is longer than the model's.
  task automatic test_protocol_cases();
    longint headers_before;
    longint header_edge;
    protocol_context = context_for_tile(16'h5A00, 16'h0000, 0);
    if (model_home(protocol_key(0)) != 0 || model_home(protocol_key(1)) != 1) fail("bench: protocol keys misplaced");

    // Pipeline 1: post and header at the same edge, the header must not see the post
    protocol_begin();
    post_queue.push_back(protocol_post(0));
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(20);
    protocol_end("pipeline 1");

    // Pipeline 2: an entry matched and a post four cycles later, then the same at the earliest reuse
    protocol_begin();
    post_queue.push_back(protocol_post(0));
    cycles(1);
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(3);
    post_queue.push_back(protocol_post(0));
    cycles(20);
    protocol_end("pipeline 2");
    for (int delay = 8; delay <= 12; delay++) begin
      protocol_begin();
      send_post(protocol_post(0));
      send_header(protocol_key(0));
      header_edge = edge_number;
      cycles(delay - 1);
      send_post(protocol_post(0));
      if (edge_number != header_edge + delay) fail($sformatf("protocol case pipeline 2: post at n + %0d, not n + %0d",
                                                             edge_number - header_edge, delay));
      cycles(20);
      protocol_end($sformatf("pipeline 2, reuse post at n + %0d", delay));
    end

    // Pipeline 8: a header reaching the tiles in the cycle of the previous retire
    protocol_begin();
    header_queue.push_back(make_header_key(protocol_key(1)));
    cycles(1);
    post_queue.push_back(protocol_post(1));
    cycles(2);
    header_queue.push_back(make_header_key(protocol_key(1)));
    cycles(2);
    cpl_hold_low = 1'b0;
    cycles(1);
    cpl_hold_low = 1'b1;
    header_queue.push_back(make_header_key(protocol_key(1)));
    cycles(1);
    post_queue.push_back(protocol_post(1));
    cycles(40);
    protocol_end("pipeline 8");

    // Pipeline 3 and message 2: three headers with cpl_ready low, the third must wait for a slot
    protocol_begin();
    headers_before = headers_accepted;
    post_queue.push_back(protocol_post(0, 1'b1));
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(3);
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(3);
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(60);
    check_credit(headers_before, "pipeline 3");
    protocol_end("pipeline 3");

    protocol_begin();
    headers_before = headers_accepted;
    post_queue.push_back(protocol_post(1));
    post_queue.push_back(protocol_post(0, 1'b1));
    post_queue.push_back(protocol_post(1));
    cycles(3);
    repeat (3) header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(60);
    check_credit(headers_before, "message 2");
    protocol_end("message 2");

    // Pipeline 4: the same with no receive
    protocol_begin();
    headers_before = headers_accepted;
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(3);
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(3);
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(60);
    check_credit(headers_before, "pipeline 4");
    protocol_end("pipeline 4");

    // Pipeline 5: posts at every edge, one more than the entries
    protocol_begin();
    cpl_hold_low = 1'b0;
    repeat (model.capacity() + 1) post_queue.push_back(protocol_post(0));
    cycles(model.capacity() + 40);
    if (model.held_count() != model.capacity() || post_queue.size() != 0 || !post_valid) begin
      fail($sformatf("protocol case pipeline 5: %0d receives held with one post still offered", model.held_count()));
    end
    protocol_end("pipeline 5");

    // Pipeline 6: posts after a header, on every edge up to its grant read
    protocol_begin();
    post_queue.push_back(protocol_post(1));
    header_queue.push_back(make_header_key(protocol_key(1)));
    cycles(1);
    post_queue.push_back(protocol_post(1));
    cycles(1);
    post_queue.push_back(protocol_post(0));
    cycles(20);
    protocol_end("pipeline 6");
    protocol_begin();
    post_queue.push_back(protocol_post(1));
    header_queue.push_back(make_header_key(protocol_key(1)));
    for (int step = 0; step < 12; step++) begin
      cycles(1);
      post_queue.push_back(protocol_post(step % 2));
    end
    cycles(20);
    protocol_end("pipeline 6, posts at every edge");

    // Pipeline 7: the last tile full, then one more post homed to it
    protocol_begin();
    cpl_hold_low = 1'b0;
    for (int i = 0; i <= tile_entries; i++) begin
      bit [15:0] context_field;
      context_field = context_for_tile(16'h5A00, 16'h0808, 7);
      post_queue.push_back(make_post_with(context_field, 16'h0808, 30'h0C0E_0000 + 30'(i), 1'b0, 1'b0));
    end
    cycles(tile_entries + 20);
    header_queue.push_back(make_header_key(model.held[model.held.size() - 1].key));
    cycles(20);
    protocol_end("pipeline 7");

    // Message 1: a post one edge after a header
    protocol_begin();
    header_queue.push_back(make_header_key(protocol_key(0)));
    cycles(1);
    post_queue.push_back(protocol_post(0));
    cycles(20);
    protocol_end("message 1");

    // Message 3: a post for the entry of an any-source receive around its release
    for (int delay = 8; delay <= 12; delay++) begin
      protocol_begin();
      cpl_hold_low = 1'b0;
      send_post(protocol_post(0, 1'b1));
      send_header(protocol_key(0));
      header_edge = edge_number;
      cycles(delay - 1);
      send_post(protocol_post(0));
      cycles(20);
      protocol_end($sformatf("message 3, post at n + %0d", delay));
    end

    // Message 4: a flush written while the header of an any-source receive is in flight
    for (int delay = 0; delay < 8; delay++) begin
      protocol_begin();
      cpl_hold_low = 1'b0;
      send_post(protocol_post(0, 1'b1));
      cycles(2);
      fork
        write_register(REG_CONTROL, 32'h1);
        begin
          cycles(delay);
          header_queue.push_back(make_header_key(protocol_key(1)));
        end
      join
      wait_flush_end();
      protocol_end($sformatf("message 4, header %0d cycles after the flush write", delay));
    end
  endtask

  // Age order inside a tile
  // Every tile holds one key in all its entries, and each header's entry is posted again once released, so every
  // pair of entries is compared with the lower entry older and with it younger, each time after a post to a third
  // entry. Entry 0 against the last entry needs a second key in the entries between them.
  task automatic test_age_order();
    bit [15:0] contexts[8];
    bit [29:0] same_tags[8];
    bit [29:0] other_tags[8];
    int        guard;

    // Choose two keys homed to each tile
    for (int tile = 0; tile < 8; tile++) begin
      contexts[tile] = context_for_tile(16'h6D00 + 16'(tile * 16'h0111), 16'h0202, tile);
      same_tags[tile] = 30'h0A6E_0000 + 30'(tile);
      other_tags[tile] = 30'h0A6E_0100 + 30'(tile);
      if (model_home({same_tags[tile], 16'h0202, contexts[tile]}) != tile) fail("bench: age-order key not homed to its tile");
    end

    // Fill every tile in entry order
    for (int tile = 0; tile < 8; tile++) begin
      repeat (tile_entries) post_queue.push_back(make_post_with(contexts[tile], 16'h0202, same_tags[tile], 1'b0, 1'b0));
    end
    guard = 0;
    while (post_valid || post_queue.size() > 0) begin
      cycles(1);
      guard++;
      if (guard > 4000) fail("tiles did not fill");
    end
    cycles(4);

    // Take the oldest entry of each tile, then post its key again into the released entry
    for (int round = 0; round < tile_entries; round++) begin
      for (int tile = 0; tile < 8; tile++) begin
        send_header({same_tags[tile], 16'h0202, contexts[tile]});
        cycles(10);
        send_post(make_post_with(contexts[tile], 16'h0202, same_tags[tile], 1'b0, 1'b0));
      end
    end
    wait_idle();
    $display("test match: %0d rounds of oldest-entry reuse in every tile, %0d completions checked", tile_entries,
             completions_checked);

    // Entry 0 and the last entry, with the second key between them
    flush_and_check(1'b0);
    for (int tile = 0; tile < 8; tile++) begin
      post_queue.push_back(make_post_with(contexts[tile], 16'h0202, same_tags[tile], 1'b0, 1'b0));
      repeat (tile_entries - 2) post_queue.push_back(make_post_with(contexts[tile], 16'h0202, other_tags[tile], 1'b0, 1'b0));
      post_queue.push_back(make_post_with(contexts[tile], 16'h0202, same_tags[tile], 1'b0, 1'b0));
    end
    guard = 0;
    while (post_valid || post_queue.size() > 0) begin
      cycles(1);
      guard++;
      if (guard > 4000) fail("tiles did not fill");
    end
    cycles(4);
    for (int tile = 0; tile < 8; tile++) begin
      send_header({other_tags[tile], 16'h0202, contexts[tile]});
      cycles(10);
      send_post(make_post_with(contexts[tile], 16'h0202, other_tags[tile], 1'b0, 1'b0));
    end
    for (int tile = 0; tile < 8; tile++) send_header({same_tags[tile], 16'h0202, contexts[tile]});
    wait_idle();
    $display("test match: entry 0 taken before the last entry in every tile, %0d completions checked", completions_checked);
  endtask

  // Every ordered pair of entries in tile 0
  // A header names the source of one receive and the tag of another of the other color, so it matches exactly those
  // two. Round k pairs the oldest entry y with entry (y + k) mod TILE_ENTRIES while the age order rotates.
  bit [15:0] age_context;
  bit        age_color[];
  int        age_witnesses;

  // Source of a post slot, unique and homed with the context alone
  function automatic bit [15:0] age_source(int slot);
    bit [15:0] source;
    source[11:0] = 12'(slot);
    source[14:12] = source[2:0] ^ source[5:3] ^ source[8:6] ^ source[11:9];
    source[15] = 1'b0;
    return source;
  endfunction

  function automatic bit [29:0] age_tag(int slot);
    return 30'h2500_0000 + 30'(slot);
  endfunction

  function automatic bit [191:0] age_post(int slot);
    if (age_color[slot]) return make_post_with(age_context, age_source(slot), age_tag(slot), 1'b1, 1'b0);
    return make_post_with(age_context, age_source(slot), age_tag(slot), 1'b0, 1'b1);
  endfunction

  // Header for the entries of two slots, which must differ in color
  function automatic bit [61:0] age_key(int older_slot, int younger_slot);
    if (age_color[older_slot] == age_color[younger_slot]) fail("bench: pair slots of one color");
    if (age_color[older_slot]) return {age_tag(older_slot), age_source(younger_slot), age_context};
    return {age_tag(younger_slot), age_source(older_slot), age_context};
  endfunction

  // The entry matched after the oldest needs a witness when its index bits lie within the oldest's, because the
  // OR of the two indices is then the oldest's own. The witness is an exact post for the pair's header, placed in
  // another tile between the two in age, so a tile that also selects the younger entry loses the grant to it.
  function automatic bit age_needs_witness(int older, int younger);
    return (younger & ~older) == 0;
  endfunction

  // Check that the header matches the older entry first and the younger last, with the witness between them
  function automatic void age_check_matches(bit [61:0] key, int older, int younger, bit witness);
    int found[$];
    foreach (model.held[i]) begin
      if (key_matches(model.held[i], key)) found.push_back(model.placement.index_of[model.held[i].id]);
    end
    if (found.size() != (witness ? 3 : 2) || found[0] != older || found[found.size() - 1] != younger
        || (witness && found[1] / TILE_SLOTS == 0)) begin
      fail($sformatf("bench: header for entries %0d and %0d matches %p", older, younger, found));
    end
  endfunction

  task automatic post_age_witness(int round, int older);
    int entries;
    int older_slot;
    bit [61:0] key;
    entries = tile_entries;
    older_slot = older + entries * round;
    if (round >= entries || !age_needs_witness(older, (older + round) % entries)) return;
    key = age_key(older_slot, older_slot + round);
    post_queue.push_back(make_post_with(key[15:0], key[31:16], key[61:32], 1'b0, 1'b0));
    age_witnesses++;
  endtask

  // Empty the unit, then fill tile 0 in entry order for the given round
  task automatic age_refill(int round);
    int entries;
    int guard;
    entries = tile_entries;
    wait_idle();
    core_reset(4);
    for (int entry = 0; entry < entries; entry++) post_queue.push_back(age_post(entry + entries * round));
    guard = 0;
    while (post_valid || post_queue.size() > 0) begin
      cycles(1);
      guard++;
      if (guard > 200) fail("tile 0 did not fill");
    end
    foreach (model.held[i]) begin
      if (model.placement.index_of[model.held[i].id] != i) fail("bench: refill not in entry order");
    end
    for (int entry = 0; entry < entries; entry++) post_age_witness(round, entry);
    while (post_valid || post_queue.size() > 0) cycles(1);
  endtask

  task automatic test_age_pairs();
    int entries;
    int slots;
    int witnesses_live;
    int headers;
    entries = tile_entries;
    slots = entries * (entries + 1);

    // Choose colors so that the two entries of every header differ
    // The slot of entry e in round k is e + entries * k, and a header pairs slot s with slot s + k, always a later
    // slot, so the pairs form a forest and colors alternate along it.
    age_context = context_for_tile(16'h4B00, 16'h0000, 0);
    age_color = new[slots];
    for (int slot = slots - 1; slot >= entries; slot--) begin
      int round;
      round = slot / entries;
      age_color[slot] = round < entries ? !age_color[slot + round] : 1'b0;
    end
    if (model_home({age_tag(0), age_source(entries), age_context}) != 0) fail("bench: pair keys not homed to tile 0");

    cpl_ready_rate = 100;
    age_witnesses = 0;
    witnesses_live = 0;
    headers = 0;
    for (int round = 1; round < entries; round++) begin
      // Start again from an empty unit before the witnesses fill the other tiles
      if (round == 1 || witnesses_live > 5 * entries) begin
        int posted;
        posted = age_witnesses;
        age_refill(round);
        $display("test age_pairs: unit emptied and tile 0 filled for round %0d", round);
        witnesses_live = age_witnesses - posted;
      end

      for (int older = 0; older < entries; older++) begin
        int older_slot;
        int younger_slot;
        int younger;
        int witnesses_before;
        bit [61:0] key;
        older_slot = older + entries * round;
        younger_slot = older_slot + round;
        younger = younger_slot % entries;
        key = age_key(older_slot, younger_slot);
        age_check_matches(key, older, younger, age_needs_witness(older, younger));

        // Take the older entry, post it again as its release lands, then the witness of its next pair
        send_header(key);
        headers++;
        cycles(9);
        if (post_valid || post_queue.size() > 0) fail("bench: witness still offered");
        send_post(age_post(older + entries * (round + 1)));
        if (model.placement.index_of[model.held[model.held.size() - 1].id] != older) begin
          fail($sformatf("bench: post for released entry %0d placed elsewhere", older));
        end
        witnesses_before = age_witnesses;
        post_age_witness(round + 1, older);
        witnesses_live += age_witnesses - witnesses_before;
      end
      $display("test age_pairs: round %0d, %0d headers, %0d witnesses, %0d completions checked", round, headers,
               age_witnesses, completions_checked);
    end
    wait_idle();
    $display("test age_pairs: %0d ordered pairs of tile 0 entries, %0d witnesses posted, %0d completions checked",
             headers, age_witnesses, completions_checked);
  endtask

  function automatic int model_home(bit [61:0] key);
    return home_tile(key[15:0], key[31:16], 1'b0);
  endfunction

  task automatic test_backpressure();
    post_style = STYLE_POOL;
    any_percent = 15;
    post_rate = 70;
    header_rate = 100;
    header_match_percent = 70;
    cpl_ready_rate = 100;
    cycles(300);
    for (int round = 0; round < 3; round++) begin
      longint headers_before;
      headers_before = headers_accepted;
      cpl_hold_low = 1'b1;
      cycles(200);
      if (headers_accepted - headers_before > 3) fail("more than two headers accepted with cpl_ready low");
      cpl_hold_low = 1'b0;
      cycles(150);
      $display("test backpressure: round %0d, %0d completions checked", round, completions_checked);
    end
    cpl_ready_rate = 30;
    cycles(1500);
    cpl_ready_rate = 85;
    fill_tiles(STYLE_POOL, 0);
    post_rate = 100;
    cycles(1000);
    $display("test backpressure: %0d completions checked", completions_checked);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [1:0] response;
    bit [61:0] keys[$];

    // Constants and reset values
    check_register(REG_ID, ID_VALUE);
    check_register(8'h03, ID_VALUE);
    check_register(REG_CONTROL, 32'h0);
    check_register(REG_STATUS, 32'h0);
    check_register(REG_EVENTS, 32'h0);
    check_register(REG_MATCH_COUNT, 32'h0);
    check_register(REG_NOMATCH_COUNT, 32'h0);

    // Errors
    for (int address = 'h1C; address < 256; address += 'h14) begin
      axil_read(8'(address), data, response);
      axil_write(8'(address), 32'hFFFF_FFFF, 4'hF, response);
    end
    axil_write(REG_ID, 32'h0, 4'hF, response);
    axil_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    axil_write(REG_MATCH_COUNT, 32'h5, 4'hF, response);
    axil_write(REG_NOMATCH_COUNT, 32'h5, 4'hF, response);
    axil_write(REG_CONFIG, 32'h0, 4'hF, response);
    axil_write(REG_CONTROL, 32'h1, 4'b0001, response);
    axil_write(REG_CONTROL, 32'h1, 4'b0111, response);
    axil_write(REG_EVENTS, 32'h3, 4'b1110, response);
    axil_write(REG_CONTROL, 32'h0, 4'hF, response);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONTROL, 32'h0);
    $display("test registers: error responses checked");

    // Exact counts, then cleared by the read
    post_style = STYLE_UNIQUE;
    repeat (12) post_queue.push_back(make_post());
    cycles(30);
    for (int i = 0; i < 7; i++) header_queue.push_back(make_header_key(model.held[i].key));
    repeat (5) header_queue.push_back(make_header_key({30'h3FFF_FFFF, 32'h0}));
    wait_idle();
    cycles(40);
    check_register(REG_STATUS, 32'd5);
    check_register(REG_MATCH_COUNT, 32'd7);
    check_register(REG_NOMATCH_COUNT, 32'd5);
    check_register(REG_MATCH_COUNT, 32'd0);
    check_register(REG_NOMATCH_COUNT, 32'd0);

    // Flush with receives held, then a header for one of them
    flush_and_check(1);
    check_register(REG_EVENTS, 32'h2);
    axil_write(REG_EVENTS, 32'h1, 4'hF, response);
    check_register(REG_EVENTS, 32'h2);
    axil_write(REG_EVENTS, 32'h2, 4'hF, response);
    check_register(REG_EVENTS, 32'h0);
    flush_and_check(0);
    check_register(REG_EVENTS, 32'h0);

    // Flush of full idle tiles, then a header for every receive from before it
    fill_tiles(STYLE_UNIQUE, 0);
    held_keys(keys);
    cycles(60);
    flush_and_check(0);
    probe_discarded(keys, "flush of full idle tiles");

    // Flush under traffic with a completion waiting
    post_style = STYLE_POOL;
    any_percent = 15;
    post_rate = 100;
    header_rate = 100;
    header_match_percent = 80;
    cycles(200);
    cpl_hold_low = 1'b1;
    cycles(30);
    fork
      begin
        cycles(60);
        cpl_hold_low = 1'b0;
      end
    join_none
    axil_write(REG_CONTROL, 32'h1, 4'hF, response);
    repeat (6) read_register(REG_CONTROL, data);
    wait_flush_end();
    cycles(300);

    // Read and write waiting at the same edge, counters read under traffic
    for (int i = 0; i < 30; i++) begin
      bit [31:0] read_data;
      bit [1:0] read_response;
      bit [1:0] write_response;
      fork
        axil_read(i % 2 ? REG_MATCH_COUNT : REG_NOMATCH_COUNT, read_data, read_response);
        axil_write(REG_EVENTS, 32'h0, 4'hF, write_response);
      join
      cycles(random_below(20));
    end
    bready_rate = 40;
    rready_rate = 40;
    for (int i = 0; i < 40; i++) begin
      read_register(i % 3 == 0 ? REG_STATUS : (i % 3 == 1 ? REG_MATCH_COUNT : REG_NOMATCH_COUNT), data);
    end
    bready_rate = 100;
    rready_rate = 100;
    stop_traffic();
    wait_idle();
    cycles(40);
    drain_counters();
    check_register(REG_MATCH_COUNT, 32'd0);
    $display("test registers: counters and flush checked, %0d completions", completions_checked);
  endtask

  task automatic wait_hold();
    int guard;
    guard = 0;
    while (!hold_active) begin
      cycles(1);
      guard++;
      if (guard > 2000) fail("ports not held by the flush or MBIST run");
    end
  endtask

  task automatic wait_hold_end(string name);
    int guard;
    guard = 0;
    while (hold_active) begin
      cycles(1);
      guard++;
      if (guard > 8000) fail($sformatf("ports still held after %0d cycles, %s", guard, name));
    end
  endtask

  task automatic wait_flush_end();
    int guard;
    bit [31:0] data;
    guard = 0;
    do begin
      read_register(REG_CONTROL, data);
      guard++;
      if (guard > 1000) fail("flush did not end");
    end while (data[0] || flush_unresolved);
  endtask

  // Flush with no traffic; when asked, checks that a header for the newest receive no longer matches
  task automatic flush_and_check(bit probe);
    bit [1:0] response;
    bit [61:0] key;
    bit had;
    had = model.held_count() > 0;
    if (had) key = model.held[model.held.size() - 1].key;
    axil_write(REG_CONTROL, 32'h1, 4'hF, response);
    wait_flush_end();
    check_register(REG_STATUS, 32'h0);
    if (!hold_seen_since_request) fail("flush ended with no hold of the ports seen");
    if (probe && had) begin
      header_queue.push_back(make_header_key(key));
      wait_idle();
    end
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] response;
    bit [61:0] keys[$];

    // Core reset of an idle unit with full tiles, then a header for every receive from before it
    fill_tiles(STYLE_UNIQUE, 0);
    held_keys(keys);
    cycles(80);
    core_reset(14);
    probe_discarded(keys, "core reset of full idle tiles");

    // One-cycle core resets around a matching header, with the receive in each tile
    // rst_n is sampled low from seven edges before the header is taken to eleven after it, so the core enters reset
    // from the edge after the header to eight edges after its completion is due. A header taken while the reset is on
    // its way to the core is discarded with the receive.
    for (int tile = 0; tile < 8; tile++) begin
      for (int offset = 1 - CORE_RESET_STAGES; offset <= 11; offset++) begin
        bit [191:0] post;
        longint     header_edge;
        longint     accepted;
        post = make_post_with(context_for_tile(16'h2400 + 16'((offset + 7) << 4), 16'h0303, tile), 16'h0303,
                              30'h0B00_0000 + 30'(tile * 32 + offset + 7), 1'b0, 1'b0);
        send_post(post);
        cycles(3);
        header_edge = edge_number + 8;
        accepted = headers_accepted;
        while (edge_number <= header_edge + offset || edge_number < header_edge) begin
          if (edge_number == header_edge - 1) header_queue.push_back(make_header_key(post[61:0]));
          if (edge_number == header_edge + offset - 1) rst_n_drive = 1'b0;
          if (edge_number == header_edge + offset) rst_n_drive = 1'b1;
          cycles(1);
          if (edge_number == header_edge && headers_accepted != accepted + 1) begin
            fail($sformatf("bench: header not taken at edge %0d", header_edge));
          end
        end
        wait_reset_passed();
      end
    end
    wait_idle();
    $display("test resets: one-cycle core resets from %0d edges before a header to 11 after it, %0d completions",
             CORE_RESET_STAGES - 1, completions_checked);

    // Core reset in mid-traffic, transfers offered through it, at assorted read offsets
    post_style = STYLE_POOL;
    any_percent = 15;
    header_match_percent = 70;
    for (int offset = 0; offset < 6; offset++) begin
      post_rate = 100;
      header_rate = 100;
      cpl_ready_rate = 70;
      cycles(150 + 7 * offset);
      fork
        read_register(offset % 2 ? REG_MATCH_COUNT : REG_ID, data);
        begin
          while (read_state != 1) cycles(1);
          cycles(offset);
          rst_n_drive = 1'b0;
          cycles(3);
          write_queue.push_back(make_request(1'b1, REG_EVENTS, 32'h3));
          read_queue.push_back(make_request(1'b0, REG_STATUS, 32'h0));
          cycles(10 + offset);
          rst_n_drive = 1'b1;
        end
      join
      cycles(20);
    end
    $display("test resets: core resets in mid-traffic, %0d completions checked", completions_checked);

    // Core resets of one and three cycles swept against a request the slave is about to choose
    stop_traffic();
    wait_idle();
    for (int width = 1; width <= 3; width += 2) begin
      int counts[3];
      counts = '{0, 0, 0};
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = -13; offset <= 2; offset++) sweep_request(kind, width, offset, counts);
      end
      if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0) fail("bench: the sweep missed a position of the reset");
      $display("test resets: %0d-cycle core resets, %0d requests taken after one, %0d held back by one, %0d ahead of one",
               width, counts[0], counts[1], counts[2]);
    end

    // AXI reset in mid-traffic with a counter read outstanding
    stop_traffic();
    wait_idle();
    header_queue.push_back(make_header_key({30'h2AAA_AAAA, 32'h1}));
    wait_idle();
    cycles(40);
    for (int offset = 0; offset < 4; offset++) begin
      post_rate = 100;
      header_rate = 100;
      fork
        read_register(REG_NOMATCH_COUNT, data);
        begin
          while (read_state != 1) cycles(1);
          cycles(2 * offset);
          aresetn_drive = 1'b0;
          cycles(3);
          read_queue.push_back(make_request(1'b0, REG_ID, 32'h0));
          cycles(9);
          aresetn_drive = 1'b1;
        end
      join
      stop_traffic();
      wait_idle();
      while (read_state != 0 || read_queue.size() > 0 || write_state != 0 || write_queue.size() > 0) cycles(1);
      cycles(40);
      nomatch_uncertain = 1'b1;
      match_uncertain = 1'b1;
      read_register(REG_NOMATCH_COUNT, data);
      read_register(REG_MATCH_COUNT, data);
    end
    $display("test resets: AXI4-Lite resets in mid-request checked");

    // Core reset held while the AXI4-Lite side runs
    post_rate = 100;
    header_rate = 100;
    cycles(100);
    rst_n_drive = 1'b0;
    cycles(4);
    fork
      begin
        check_register(REG_ID, ID_VALUE);
        read_register(REG_STATUS, data);
      end
      begin
        cycles(60);
        rst_n_drive = 1'b1;
      end
    join
    if (edge_number < core_reset_release_edge) fail("AXI4-Lite read finished during the core reset");
    $display("test resets: AXI4-Lite reads waited for the core reset");

    // Both resets together, then the TAP reset alone in mid-traffic
    cycles(200);
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    cycles(15);
    rst_n_drive = 1'b1;
    aresetn_drive = 1'b1;
    read_register(REG_MATCH_COUNT, data);
    cycles(200);
    tap_trst(37.0);
    tap_ir_scan(IR_IDCODE);
    read_idcode_current();
    cycles(300);
    tap_tms_reset();
    read_idcode_current();
    cycles(200);
  endtask

  // One request against a core reset of the given width, with rst_n first sampled low at the given offset from the
  // axil_clk edge at which the slave first sees the request
  // Stage s holds the reset from edge low_edge + s to edge high_edge + s - 1, so stages 2 to 8 together hold it from
  // low_edge + 2 through high_edge + 7. The slave chooses the request at the first axil_clk edge at which none does.
  task automatic sweep_request(int kind, int width, int offset, ref int counts[3]);
    axil_request_t request;
    longint seen_edge;
    longint low_edge;
    longint high_edge;
    longint choice_edge;
    longint accept_edge;
    int     position;
    int     guard;
    string  name;

    // Start at an axil_clk edge with the slave idle and the last reset gone
    while (write_state != 0 || read_state != 0 || write_queue.size() > 0 || read_queue.size() > 0
           || !stages_released()) begin
      cycles(1);
    end
    cycles(2);
    while (!s_axil_phase) cycles(1);
    seen_edge = edge_number + 16;
    low_edge = seen_edge + offset;
    high_edge = low_edge + width;
    case (kind)
      0: request = make_request(1'b1, REG_EVENTS, 32'h3);
      1: request = make_request(1'b1, REG_CONTROL, 32'h1);
      default: request = make_request(1'b0, REG_ID, 32'h0);
    endcase
    if (request.write) name = $sformatf("write of %h", request.address);
    else name = $sformatf("read of %h", request.address);

    // Place the choice after the reset, after the reset with the request held back, or ahead of the reset
    choice_edge = seen_edge;
    if (seen_edge >= high_edge + CORE_RESET_STAGES) begin
      position = 0;
    end else if (seen_edge >= low_edge + SLAVE_FIRST_STAGE) begin
      position = 1;
      choice_edge = high_edge + CORE_RESET_STAGES;
      choice_edge += (choice_edge - seen_edge) % 2;
    end else begin
      position = 2;
    end
    counts[position]++;

    // Offer the request and pulse rst_n
    while (edge_number < high_edge || edge_number < seen_edge) begin
      if (edge_number == low_edge - 1) rst_n_drive = 1'b0;
      if (edge_number == high_edge - 1) rst_n_drive = 1'b1;
      if (edge_number == seen_edge - 2) begin
        if (request.write) write_queue.push_back(request);
        else read_queue.push_back(request);
      end
      cycles(1);
    end
    guard = 0;
    while (!axil_done.exists(request.id)) begin
      cycles(1);
      guard++;
      if (guard > 200) fail($sformatf("%s not answered after a core reset", name));
    end
    wait_reset_passed();
    accept_edge = axil_accept[request.id];
    while (edge_number < accept_edge + 4) cycles(1);

    // Check the handshake, the response and its effect
    if (accept_edge != choice_edge + 2) begin
      fail($sformatf("%s seen at edge %0d with rst_n low at edges %0d to %0d taken at edge %0d, expected %0d", name,
                     seen_edge, low_edge, high_edge - 1, accept_edge, choice_edge + 2));
    end
    if (axil_resp[request.id] !== 2'b00) begin
      fail($sformatf("%s taken at edge %0d answered %b around a core reset", name, accept_edge, axil_resp[request.id]));
    end
    if (!request.write && axil_data[request.id] !== ID_VALUE) begin
      fail($sformatf("ID read %h around a core reset, expected %h", axil_data[request.id], ID_VALUE));
    end
    if (kind == 1) begin
      if (hold_start_edge <= accept_edge || hold_start_edge > accept_edge + 4) begin
        fail($sformatf("flush taken at edge %0d did not hold the ports by edge %0d", accept_edge, accept_edge + 4));
      end
      wait_flush_end();
    end
    $display("test resets: %s seen at %0d, rst_n low at %0d to %0d, core reset %0d to %0d: taken at %0d, OKAY from %0d",
             name, seen_edge, low_edge, high_edge - 1, core_reset_entry_edge, core_reset_release_edge - 1, accept_edge,
             axil_response_edge[request.id] - 2);
  endtask

  task automatic test_tap();
    bit [63:0] value;
    bit [31:0] data;

    // IDCODE after the reset, and by instruction
    read_idcode_current();
    tap_ir_scan(IR_IDCODE);
    read_idcode_current();

    // Bypass for BYPASS and for unused codes
    for (int code = 0; code < 16; code++) begin
      bit [63:0] pattern;
      if (code == IR_IDCODE || code == IR_SCAN || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      tap_ir_scan(4'(code));
      pattern = {random32(), random32()};
      tap_dr_scan(12, pattern, value);
      if (value[11:0] !== {pattern[10:0], 1'b0}) fail($sformatf("code %b does not act as a 1-bit bypass", code));
    end
    tap_tms_reset();
    $display("test tap: IDCODE and bypass checked");

    // Pause-IR, Pause-DR and Capture to Exit1 on both paths, with data checked
    begin
      bit [63:0] pattern;
      pattern = {random32(), random32()};
      tap_ir_scan_paused(IR_BYPASS);
      tap_dr_scan_paused(12, 5, pattern, value);
      if (value[11:0] !== {pattern[10:0], 1'b0}) fail("bypass register lost a bit in Pause-DR");
      tap_ir_capture_update();
      tap_dr_scan_paused(32, 13, pattern, value);
      if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR %h, expected %h", value[31:0], IDCODE_VALUE));
      tap_ir_scan_paused(IR_MBIST_CTRL);
      tap_ir_scan_paused(IR_IDCODE);
      tap_dr_scan_paused(32, 32, pattern, value);
      if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after a paused IR scan %h, expected %h", value[31:0], IDCODE_VALUE));
    end
    $display("test tap: Pause-IR and Pause-DR paths checked");

    // MBIST_CTRL capture
    tap_ir_scan(IR_MBIST_CTRL);
    tap_dr_scan(1, 64'h0, value);
    if (value[0] !== 1'b0) fail("MBIST_CTRL not zero after the TAP reset");
    tap_tms_reset();

    // Traffic while the TAP runs
    post_style = STYLE_POOL;
    any_percent = 15;
    post_rate = 60;
    header_rate = 100;
    header_match_percent = 70;
    tap_ir_scan(IR_BYPASS);
    tap_ir_scan(IR_IDCODE);
    read_idcode_current();

    // Test mode entered under the core and AXI4-Lite resets
    stop_traffic();
    wait_idle();
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    cycles(12);
    tap_ir_scan(IR_SCAN);
    relaxed_streams = 1'b1;
    tap_dr_scan(8, 64'hA5, value);
    if (value[7:0] !== 8'h4A) fail("SCAN data register is not a 1-bit bypass");
    cycles(12);
    rst_n_drive = 1'b1;
    aresetn_drive = 1'b1;
    cycles(4);
    read_register(REG_STATUS, data);
    if (!data[18]) fail("STATUS bit 18 low in test mode");
    $display("test tap: test mode entered, STATUS %h", data);

    // Leave by TAP reset, then all three resets
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    cycles(12);
    tap_trst(25.0);
    cycles(12);
    rst_n_drive = 1'b1;
    aresetn_drive = 1'b1;
    relaxed_streams = 1'b0;
    cycles(4);
    check_register(REG_STATUS, 32'h0);
    post_rate = 80;
    header_rate = 100;
    cycles(800);

    // Test mode left by a TMS reset
    stop_traffic();
    wait_idle();
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    cycles(12);
    tap_ir_scan(IR_SCAN);
    relaxed_streams = 1'b1;
    cycles(4);
    tap_tms_reset();
    cycles(12);
    rst_n_drive = 1'b1;
    aresetn_drive = 1'b1;
    relaxed_streams = 1'b0;
    cycles(4);
    check_register(REG_STATUS, 32'h0);
    post_rate = 80;
    header_rate = 100;
    cycles(500);
    $display("test tap: test mode entry and exit checked, %0d completions", completions_checked);
  endtask

  task automatic test_mbist();
    bit [31:0] data;
    bit [11:0] status;
    bit [61:0] keys[$];

    // Run with full idle tiles, then a header for every receive from before it
    fill_tiles(STYLE_UNIQUE, 0);
    held_keys(keys);
    cycles(50);
    run_mbist_to_end();
    check_register(REG_EVENTS, 32'h1);
    probe_discarded(keys, "MBIST run with full idle tiles");
    write_register(REG_EVENTS, 32'h1);
    check_register(REG_EVENTS, 32'h0);

    // No second run with the start bit still set
    post_style = STYLE_POOL;
    any_percent = 15;
    post_rate = 70;
    header_rate = 100;
    header_match_percent = 70;
    cycles(3000);
    tap_ir_scan(IR_MBIST_CTRL);
    begin
      bit [63:0] captured;
      tap_dr_scan(1, 64'h1, captured);
      if (captured[0] !== 1'b1) fail("MBIST_CTRL does not hold the start bit");
    end
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (!status[0]) fail("MBIST done lost");

    // TAP reset after the finished run, receives kept
    keys.delete();
    stop_traffic();
    wait_idle();
    fill_tiles(STYLE_UNIQUE, 250);
    repeat (4) keys.push_back(model.held[random_below(model.held.size())].key);
    tap_trst(30.0);
    cycles(3000);
    foreach (keys[i]) header_queue.push_back(make_header_key(keys[i]));
    wait_idle();
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (!status[0]) fail("MBIST done lost by the TAP reset");

    // Core reset with the start bit set
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    tap_ir_scan(IR_MBIST_STATUS);
    do read_mbist_status(status); while (!(status[0] && mbist_state == MBIST_FINISHED));
    core_reset(12);
    post_rate = 70;
    header_rate = 100;
    cycles(3000);
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status[1:0] != 2'b00) fail("MBIST done or fail shown after the core reset");
    $display("test mbist: no second run after the status read, the TAP reset or the core reset");

    // Started under saturating traffic with full tiles
    fill_tiles(STYLE_POOL, 0);
    post_rate = 100;
    header_rate = 100;
    header_match_percent = 80;
    cycles(100);
    keys.delete();
    foreach (model.held[i]) if (i < 6) keys.push_back(model.held[i].key);
    run_mbist_to_end();
    stop_traffic();
    wait_idle();
    foreach (keys[i]) header_queue.push_back(make_header_key(keys[i]));
    wait_idle();

    // Status with the TCK phase swept against clk
    for (int sweep = 1; sweep <= 3; sweep++) begin
      post_rate = 40;
      header_rate = 100;
      #(period_ns * sweep * 0.29);
      write_start_bit(1'b0);
      write_start_bit(1'b1);
      tap_ir_scan(IR_MBIST_STATUS);
      do begin
        #(period_ns * 0.37);
        read_mbist_status(status);
      end while (!(status[0] && mbist_state == MBIST_FINISHED));
      $display("test mbist: status sweep %0d done", sweep);
    end
    read_register(REG_EVENTS, data);
  endtask

  task automatic test_mbist_abort();
    bit [11:0] status;
    bit [61:0] keys[$];
    int guard;

    // TAP reset during the drain with a completion waiting
    post_style = STYLE_UNIQUE;
    fill_tiles(STYLE_UNIQUE, 150);
    repeat (5) keys.push_back(model.held[random_below(model.held.size())].key);
    cpl_hold_low = 1'b1;
    header_queue.push_back(make_header_key(keys[0]));
    keys.delete(0);
    cycles(40);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    guard = 0;
    while (!hold_active) begin
      cycles(1);
      guard++;
      if (guard > 2000) fail("MBIST did not hold the ports");
    end
    cycles(200);
    tap_trst(33.0);
    guard = 0;
    while (mbist_unresolved) begin
      cycles(1);
      guard++;
      if (guard > 2000) fail("ports not released after the TAP reset");
    end
    cpl_hold_low = 1'b0;
    wait_idle();
    foreach (keys[i]) header_queue.push_back(make_header_key(keys[i]));
    wait_idle();
    check_register(REG_EVENTS, 32'h0);
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    $display("test mbist_abort: cancelled drain lost nothing");

    // TRST with TCK stopped during the March test, then an IR scan from the first TCK
    keys.delete();
    repeat (3) keys.push_back(model.held[random_below(model.held.size())].key);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    guard = 0;
    while (!hold_active) begin
      cycles(1);
      guard++;
      if (guard > 2000) fail("MBIST did not hold the ports");
    end
    cycles(900);
    tap_trst(41.0);
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    guard = 0;
    while (mbist_unresolved) begin
      cycles(1);
      guard++;
      if (guard > 2000) fail("ports not released after the TAP reset");
    end
    check_register(REG_EVENTS, 32'h1);
    foreach (keys[i]) header_queue.push_back(make_header_key(keys[i]));
    wait_idle();
    read_mbist_status(status);
    if (status[0]) fail("MBIST done set after a cancelled run");
    $display("test mbist_abort: March test stopped by TRST");

    // Core reset during a run
    post_style = STYLE_POOL;
    post_rate = 50;
    header_rate = 100;
    cycles(200);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    wait_hold();
    cycles(700);
    core_reset(16);
    cycles(3200);
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status[1:0] != 2'b00) fail("MBIST done or fail shown after a core reset during the run");
    $display("test mbist_abort: core reset during a run");

    test_queued_holds();
  endtask

  // Queued flushes and runs
  // Posts and a header wait at the ports from the first hold on. The next operation takes over at the edge at which
  // the last one ends, so the ports stay low until the end of the chain and every post offered is kept.

  task automatic offer_while_held(ref bit [61:0] keys[$]);
    post_style = STYLE_UNIQUE;
    keys.delete();
    repeat (4) begin
      bit [191:0] post;
      post = make_post();
      post_queue.push_back(post);
      keys.push_back(post[61:0]);
    end
    header_queue.push_back(make_header_key({30'h3FFF_FFFE, 32'h0}));
  endtask

  task automatic expect_kept(bit [61:0] keys[$], string name);
    longint matched_before;
    wait_idle();
    matched_before = model.matched_total;
    foreach (keys[i]) header_queue.push_back(make_header_key(keys[i]));
    wait_idle();
    if (model.matched_total - matched_before != keys.size()) begin
      fail($sformatf("bench: posts offered during %s not held", name));
    end
    $display("test mbist_abort: %s, the %0d posts offered during the hold matched afterwards", name, keys.size());
  endtask

  task automatic expect_hold_status(bit flush, bit mbist, bit control, string when);
    bit [31:0] data;
    if (!hold_active) fail($sformatf("bench: ports not held %s", when));
    read_register(REG_STATUS, data);
    if (data[17:16] !== {mbist, flush}) begin
      fail($sformatf("STATUS %h %s, expected bit 16 %b and bit 17 %b", data, when, flush, mbist));
    end
    read_register(REG_CONTROL, data);
    if (data[0] !== control) fail($sformatf("CONTROL.FLUSH reads %b %s", data[0], when));
    if (!hold_active) fail($sformatf("bench: hold ended during the reads %s", when));
  endtask

  task automatic expect_released(bit done, string name);
    bit [31:0] data;
    bit [11:0] status;
    read_register(REG_STATUS, data);
    if (data[17:16] !== 2'b00) fail($sformatf("STATUS %h after the hold of %s ended", data, name));
    read_register(REG_CONTROL, data);
    if (data[0] !== 1'b0) fail($sformatf("CONTROL.FLUSH reads 1 after the hold of %s ended", name));
    #(DONE_SETTLE);
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status[0] !== done) fail($sformatf("MBIST done %b after %s, expected %b", status[0], name, done));
  endtask

  task automatic test_queued_holds();
    bit [61:0] keys[$];
    longint length;

    // Flush written during a run
    stop_traffic();
    wait_idle();
    fill_tiles(STYLE_POOL, 250);
    write_register(REG_EVENTS, 32'h3);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    wait_hold();
    offer_while_held(keys);
    cycles(400);
    write_register(REG_CONTROL, 32'h1);
    expect_hold_status(1'b0, 1'b1, 1'b1, "with a flush waiting behind the run");
    wait_hold_end("run then flush");
    expect_released(1'b1, "run then flush");
    check_register(REG_EVENTS, 32'h1);
    expect_kept(keys, "run then flush");

    // Start written during a flush that waits for a completion
    fill_tiles(STYLE_UNIQUE, 300);
    write_register(REG_EVENTS, 32'h3);
    cpl_hold_low = 1'b1;
    send_header(model.held[0].key);
    write_register(REG_CONTROL, 32'h1);
    wait_hold();
    offer_while_held(keys);
    expect_hold_status(1'b1, 1'b0, 1'b1, "in a flush waiting for a completion");
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    cycles(20);
    expect_hold_status(1'b1, 1'b0, 1'b1, "with a run waiting behind the flush");
    cpl_hold_low = 1'b0;
    cycles(200);
    expect_hold_status(1'b0, 1'b1, 1'b0, "in the run that followed the flush");
    wait_hold_end("flush then run");
    expect_released(1'b1, "flush then run");
    check_register(REG_EVENTS, 32'h2);
    expect_kept(keys, "flush then run");

    // Second start written during a run
    fill_tiles(STYLE_UNIQUE, 300);
    write_register(REG_EVENTS, 32'h3);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    wait_hold();
    offer_while_held(keys);
    cycles(300);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    cycles(20);
    expect_hold_status(1'b0, 1'b1, 1'b0, "with a second run waiting");
    wait_hold_end("run then run");

    // Expect both March C- runs, 2,560 edges each, inside the one hold
    length = hold_release_edge - hold_start_edge;
    if (length < 2 * 2560) fail($sformatf("ports held %0d edges for two queued runs", length));
    expect_released(1'b1, "run then run");
    check_register(REG_EVENTS, 32'h1);
    expect_kept(keys, "run then run");

    // TAP reset during a run in its drain, with a flush waiting
    fill_tiles(STYLE_UNIQUE, 300);
    write_register(REG_EVENTS, 32'h3);
    cpl_hold_low = 1'b1;
    send_header(model.held[0].key);
    write_start_bit(1'b0);
    write_start_bit(1'b1);
    wait_hold();
    offer_while_held(keys);
    write_register(REG_CONTROL, 32'h1);
    expect_hold_status(1'b0, 1'b1, 1'b1, "with a flush waiting behind a run in its drain");
    tap_trst(33.0);
    cycles(20);
    expect_hold_status(1'b1, 1'b0, 1'b1, "in the flush that followed the cancelled run");
    cpl_hold_low = 1'b0;
    wait_hold_end("cancelled run then flush");
    expect_released(1'b0, "cancelled run then flush");
    check_register(REG_EVENTS, 32'h2);
    expect_kept(keys, "cancelled run then flush");

    post_style = STYLE_POOL;
    post_rate = 70;
    header_rate = 100;
    cycles(400);
    $display("test mbist_abort: queued flushes and runs held the ports to the end of each chain");
  endtask

  // Runs against one faulty cell of the fault model
  // The first capture of each run after the first is placed in the middle of the narrowest window known to hold
  // the rise of done, so the captures close in on it from both sides.
  task automatic test_mbist_fault();
    bit [11:0]  status;
    bit [191:0] post;
    int         sweeps;
    int         tile;
    int         entry;
    realtime    reference;
    realtime    offset;
    realtime    done_low;
    realtime    done_high;

    if (!fault_expected) fail("bench: +test=mbist_fault needs +fault_macro");
    if (!$value$plusargs("sweep=%d", sweeps)) sweeps = 2;
    tile = (fault_macro / 2) * 4 + fault_address / 64;
    entry = fault_address % 64;

    // Read the faulty word through a completion
    if (fault_aggressor < 0) begin
      model.fault_macro = fault_macro;
      model.fault_address = fault_address;
      model.fault_bit = fault_bit;
      model.fault_value = 1'(fault_value);
    end else if (entry < tile_entries) begin
      fail("bench: a coupled cell must lie at an address that no entry uses");
    end
    fill_tiles(STYLE_UNIQUE, 0);
    if (entry < tile_entries) begin
      foreach (model.held[i]) begin
        if (model.placement.index_of[model.held[i].id] == tile * TILE_SLOTS + entry) begin
          send_header(model.held[i].key);
          break;
        end
      end
      cycles(12);
      post = make_post();
      post[64 + 64 * (fault_macro % 2) + fault_bit] = !fault_value;
      send_post(post);
      cycles(4);
      send_header(post[61:0]);
      wait_idle();
      $display("test mbist_fault: descriptor of tile %0d entry %0d read through the faulty macro", tile, entry);
    end

    // Runs with the first capture closing in on the rise of done
    done_low = 0.0;
    done_high = -1.0;
    for (int run = 0; run <= sweeps; run++) begin
      write_start_bit(1'b0);
      write_start_bit(1'b1);
      tap_ir_scan(IR_MBIST_STATUS);
      reference = $realtime;
      if (run > 0) begin
        offset = (done_low + done_high) / 2.0 + period_ns * 0.29 * (run % 4);
        while ($realtime - reference + 2.0 * TCK_HALF <= offset) tck_move(1'b0);
        #(offset - ($realtime - reference));
      end
      do begin
        offset = $realtime - reference;
        read_mbist_status(status);
        if (status[0] && (done_high < 0.0 || offset < done_high)) done_high = offset;
        if (!status[0] && offset > done_low) done_low = offset;
      end while (!(status[0] && mbist_state == MBIST_FINISHED));
      $display("test mbist_fault: run %0d, status %h, done first seen between %0.1f and %0.1f ns into the poll", run,
               status, done_low, done_high);
    end

    // Result masked after a core reset, which clears done
    core_reset(12);
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status !== 12'h000) fail($sformatf("MBIST_STATUS %h after a core reset, expected 000", status));
    post_style = STYLE_POOL;
    post_rate = 50;
    header_rate = 100;
    cycles(300);
  endtask

  // MBIST_STATUS captures around a core reset
  // The reset clears done alone, and the TAP masks the result with its copy of done, so a capture shows the whole
  // result or nothing. The capture at the third TCK edge sees done as it was at the first, so a reset that clears done
  // after the first edge must still leave the result for the capture.
  task automatic test_mbist_reset_capture();
    realtime positions[$];
    bit [11:0] result;
    bit [11:0] status;
    int        shown;
    int        masked;

    if (!fault_expected) fail("bench: +test=mbist_reset_capture needs +fault_macro");
    result = {8'(fault_address), 2'(fault_macro), 2'b11};
    positions = '{-34.7, -12.7, -9.2, -1.7, 16.3, 36.3, 54.3, 71.3, 83.3, 126.3};
    shown = 0;
    masked = 0;
    foreach (positions[i]) begin
      run_mbist_to_end();
      capture_across_reset(positions[i], result, status);
      if (status == result) shown++;
      else masked++;
    end
    if (shown < 4 || masked < 2) fail($sformatf("bench: %0d captures showed the result and %0d none", shown, masked));

    // Report the fault again from a new run
    run_mbist_to_end();
    tap_ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status !== result) fail($sformatf("MBIST_STATUS %h after a new run, expected %h", status, result));
    $display("test mbist_reset_capture: %0d captures showed the result, %0d showed nothing, new run reports %h", shown,
             masked, status);
    post_style = STYLE_POOL;
    post_rate = 50;
    header_rate = 100;
    cycles(300);
  endtask

  // Pulse rst_n from a process of its own while a task scans the TAP
  // A fork in that task stops Verilator 5.046 with an internal error (V3Localize) once the bench is built with
  // tracing, as the power bench is.
  event    reset_pulse_request;
  realtime reset_pulse_delay;
  bit      reset_pulse_busy;

  initial begin
    forever begin
      @(reset_pulse_request);
      #(reset_pulse_delay);
      rst_n_drive = 1'b0;
      cycles(3);
      rst_n_drive = 1'b1;
      reset_pulse_busy = 1'b0;
    end
  end

  // One capture of MBIST_STATUS from Run-Test/Idle, with rst_n lowered for three cycles at the given time from the
  // first TCK edge
  task automatic capture_across_reset(realtime position, bit [11:0] result, output bit [11:0] status);
    realtime   lead;
    realtime   edge_one;
    realtime   done_fall;
    bit [11:0] later;
    longint    entry_before;
    bit        tdo;

    lead = 40.0;
    entry_before = core_reset_entry_edge;
    status = '0;
    edge_one = $realtime + lead + TCK_HALF;
    reset_pulse_delay = lead + TCK_HALF + position;
    reset_pulse_busy = 1'b1;
    -> reset_pulse_request;
    #(lead);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < 12; i++) begin
      tck_cycle(i == 11, 1'b0, tdo);
      status[i] = tdo;
    end
    tck_move(1'b1);
    tck_move(1'b0);
    wait (!reset_pulse_busy);
    if (core_reset_entry_edge == entry_before) fail("bench: core reset not seen");

    // Expect the result while done was still high at the first edge
    done_fall = core_reset_time + period_ns / 4.0;
    if (status !== result && status !== 12'h000) begin
      fail($sformatf("MBIST_STATUS captured %h across a core reset %0.1f ns from the first TCK edge, expected %h or 000",
                     status, done_fall - edge_one, result));
    end
    if (done_fall > edge_one + 0.7 && status !== result) begin
      fail($sformatf("MBIST_STATUS captured %h with done cleared %0.1f ns after the first TCK edge, expected %h", status,
                     done_fall - edge_one, result));
    end
    if (done_fall < edge_one - 0.7 && status !== 12'h000) begin
      fail($sformatf("MBIST_STATUS captured %h with done cleared %0.1f ns before the first TCK edge, expected 000",
                     status, edge_one - done_fall));
    end

    // Capture again once the TAP's copy of done has fallen
    read_mbist_status(later);
    if (later !== 12'h000) fail($sformatf("MBIST_STATUS %h after a core reset, expected 000", later));
    $display("test mbist_reset_capture: done cleared %0.1f ns from the first TCK edge, captured %h, then %h",
             done_fall - edge_one, status, later);
  endtask

  task automatic test_random();
    bit [31:0] data;
    bit [1:0] response;
    int blocks;
    blocks = 16;
    for (int block = 0; block < blocks; block++) begin
      post_style = random_below(4);
      any_percent = random_below(40);
      post_rate = 20 + random_below(81);
      header_rate = 30 + random_below(71);
      header_match_percent = random_below(101);
      cpl_ready_rate = 10 + random_below(91);
      bready_rate = 30 + random_below(71);
      rready_rate = 30 + random_below(71);
      cpl_hold_low = 1'b0;
      for (int step = 0; step < 12; step++) begin
        int choice;
        cycles(20 + random_below(60));
        choice = random_below(20);
        if (choice < 8) begin
          read_register(8'(random_below(8) * 4 + (random32() & 3)), data);
        end else if (choice < 10) begin
          axil_write(8'(random_below(8) * 4), random32() & 32'h2, random_below(3) == 0 ? 4'(random32()) : 4'hF, response);
        end else if (choice == 10 && block % 3 == 2) begin
          axil_write(REG_CONTROL, 32'h1, 4'hF, response);
          wait_flush_end();
        end else if (choice == 11) begin
          cpl_hold_low = 1'b1;
          cycles(random_below(120));
          cpl_hold_low = 1'b0;
        end
      end
      $display("test random: block %0d, %0d completions checked, %0d receives held", block, completions_checked,
               model.held_count());
    end
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    fault_expected = $value$plusargs("fault_macro=%d", fault_macro);
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 255;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 63;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1;
    if (!$value$plusargs("fault_aggressor=%d", fault_aggressor)) fault_aggressor = -1;
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    edge_number = 0;
    watchdog_edges = 60000;
    rst_n_drive = 1'b0;
    aresetn_drive = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    jtag_trst_n = 1'b1;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    post_valid = 1'b0;
    post_data = '0;
    cpl_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    // Start the core reset model released too, because the eight flops ahead of the core can power up released, and
    // the first reset then reaches the core only after eight edges. Started in reset, the model armed the checks
    // before that.
    foreach (rst_stage[stage]) rst_stage[stage] = 1'b1;
    // Start the AXI4-Lite reset model released, because the design's synchronizer can power up released and
    // then passes the reset only at its second axil_clk edge. Started in reset, the model armed the checks
    // two edges early, while s_axil_phase still alternated.
    axil_s0 = 1'b1;
    axil_s1 = 1'b1;
    armed = 1'b0;
    axil_armed = 1'b0;
    core_reset_now = 1'b1;
    stage_holds_reset = 1'b1;
    stage_held_last_axil = 1'b1;
    choice_due = 0;
    last_accept_edge = -100;
    axil_reset_now = 1'b0;
    core_reset_entry_edge = -100;
    last_header_edge = -100;
    cpl_ready_rate = 100;
    bready_rate = 100;
    rready_rate = 100;
    header_match_percent = 70;
    any_percent = 15;
    flush_resolved_edge = -1;
    hold_start_edge = -1000;
    hold_release_edge = -1000;
    mbist_start_time = 0.0;
    last_discard_edge = -100;
    last_transfer_edge = -100;
    last_pending_edge = -100;
    events_change_edge = -100;
    match_clear_edge = -1;
    nomatch_clear_edge = -1;
    tck_fall_time = -1.0;
    trst_change_time = -1.0;
    unique_tag = 30'h1000;
    context_pool = '{16'h3A51, 16'h0005, 16'hC0DE, 16'h1F27};
    source_pool = '{16'h0001, 16'h00F0, 16'h7777, 16'hBEEF};
    tag_pool = '{30'h0, 30'h1, 30'h2A, 30'h3FFF_0000, 30'h1234_567, 30'h3FFF_FFFF};
    model = new(64);
    case (test_name)
      "workload": watchdog_edges = 12000;
      "mbist", "mbist_abort", "mbist_fault": watchdog_edges = 90000;
      "mbist_reset_capture": watchdog_edges = 150000;
      default: watchdog_edges = 60000;
    endcase
    begin_run();
    case (test_name)
      "workload": test_workload();
      "match": test_match();
      "age_pairs": test_age_pairs();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "tap": test_tap();
      "mbist": test_mbist();
      "mbist_abort": test_mbist_abort();
      "mbist_fault": test_mbist_fault();
      "mbist_reset_capture": test_mbist_reset_capture();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
