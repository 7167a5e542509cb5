// Register file

module tmu_regs
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_enable,
  input  logic        phase,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [1:0]  request_data,
  input  logic        request_strobe_full,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  input  logic [8:0]  live_count,
  input  logic        cpl_event_match,
  input  logic        cpl_event_nomatch,
  input  logic        test_mode,
  input  logic        flush_active,
  input  logic        mbist_holding,
  input  logic        flush_end,
  input  logic        mbist_discard,
  input  logic        flush_discard,
  output logic        flush_request
);

  // Word offsets
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] EVENTS = 6'h03;
  localparam logic [5:0] MATCH_COUNT = 6'h04;
  localparam logic [5:0] NOMATCH_COUNT = 6'h05;
  localparam logic [5:0] CONFIG = 6'h06;

  logic        count_clk;
  logic        response_clk;
  logic [1:0]  events;
  logic [31:0] match_count;
  logic [31:0] nomatch_count;
  logic        act;
  logic        read_act;
  logic        write_act;
  logic        write_allowed;
  logic        mapped;
  logic        set_flush;
  logic [1:0]  clear_events;
  logic        clear_match;
  logic        clear_nomatch;
  logic [31:0] match_base;
  logic [31:0] nomatch_base;
  logic [31:0] read_data;

  // Act once per request
  // The request is taken only in the clk cycle that ends with an axil_clk edge, and the response is held for one axil_clk cycle, in which the slave takes it.
  assign act = phase & request_valid & ~response_valid;
  assign read_act = act & ~request_write;
  assign write_act = act & request_write & write_allowed;

  // Decode the request
  assign mapped = (request_address <= CONFIG);
  assign write_allowed = request_strobe_full & (request_address == CONTROL || request_address == EVENTS);
  assign set_flush = write_act & (request_address == CONTROL) & request_data[0];
  assign clear_events = {2{write_act & (request_address == EVENTS)}} & request_data[1:0];
  assign clear_match = read_act & (request_address == MATCH_COUNT);
  assign clear_nomatch = read_act & (request_address == NOMATCH_COUNT);

  // Select the read data
  always_comb begin
    case (request_address)
      ID: read_data = REGISTER_ID;
      CONTROL: read_data = {31'b0, flush_request};
      STATUS: read_data = {13'b0, test_mode, mbist_holding, flush_active, 7'b0, live_count};
      EVENTS: read_data = {30'b0, events};
      MATCH_COUNT: read_data = match_count;
      NOMATCH_COUNT: read_data = nomatch_count;
      CONFIG: read_data = {20'b0, 4'(TILE_COUNT), 8'(TILE_ENTRIES)};
      default: read_data = 32'b0;
    endcase
  end

  // Update control and events
  // A discard event in the cycle of its clearing write is kept.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      response_valid <= 1'b0;
      flush_request <= 1'b0;
      events <= 2'b0;
    end else begin
      response_valid <= phase ? act : response_valid;
      flush_request <= set_flush | (flush_request & ~flush_end);
      events[0] <= (events[0] & ~clear_events[0]) | mbist_discard;
      events[1] <= (events[1] & ~clear_events[1]) | flush_discard;
    end
  end

  // Gate the counters
  tmu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~core_reset_n | cpl_event_match | cpl_event_nomatch | clear_match | clear_nomatch),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Count completions
  assign match_base = clear_match ? 32'b0 : match_count;
  assign nomatch_base = clear_nomatch ? 32'b0 : nomatch_count;

  always_ff @(posedge count_clk) begin
    if (!core_reset_n) begin
      match_count <= 32'b0;
      nomatch_count <= 32'b0;
    end else begin
      match_count <= match_base + 32'(cpl_event_match & ~&match_base);
      nomatch_count <= nomatch_base + 32'(cpl_event_nomatch & ~&nomatch_base);
    end
  end

  // Hold the response
  tmu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= request_write ? ~write_allowed : ~mapped;
    response_data <= read_data;
  end

endmodule
