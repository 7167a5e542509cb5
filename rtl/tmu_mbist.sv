// Flush sequencer and March C- engine

module tmu_mbist (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         test_enable,

  input  logic         mbist_start,
  input  logic         tap_reset,
  output logic         done,
  output logic         fail,
  output logic [1:0]   fail_macro,
  output logic [7:0]   fail_address,

  input  logic         flush_request,
  output logic         flush_end,
  output logic         flush_active,
  output logic         mbist_holding,
  output logic         mbist_discard,
  output logic         flush_discard,

  input  logic [8:0]   live_count,
  input  logic         drained,
  output logic         hold_ports,
  output logic         flush_pulse,
  output logic         bist_active,
  output logic         bist_chip_enable,
  output logic         bist_write_enable,
  output logic [7:0]   bist_address,
  output logic [63:0]  bist_write_data,
  input  logic [255:0] bist_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    DISCARD,
    MARCH,
    TAIL
  } sequence_state_t;

  logic            start_sync;
  logic            tap_reset_sync;
  logic            start_previous;
  logic            start_edge;
  logic            run_clk;
  sequence_state_t state;
  sequence_state_t state_after;
  sequence_state_t state_next;
  logic            testing;
  logic            start_pending;
  logic            free;
  logic            flush_waiting;
  logic            begin_flush;
  logic            begin_run;
  logic            cancel;
  logic            finish;
  logic [2:0]      element;
  logic            second;
  logic            single;
  logic            descending;
  logic            next_descending;
  logic            address_done;
  logic            last_address;
  logic            last_operation;
  logic            read_now;
  logic            compare_valid;
  logic            compare_value;
  logic [7:0]      compare_address;
  logic [3:0]      mismatch;
  logic [7:0]      mismatch_address;
  logic            pipeline_empty;

  // Synchronize the TAP bits
  tmu_sync u_start_sync (
    .clk      (clk),
    .async_in (mbist_start),
    .sync_out (start_sync)
  );

  tmu_sync u_tap_reset_sync (
    .clk      (clk),
    .async_in (tap_reset),
    .sync_out (tap_reset_sync)
  );

  // Detect a rising start bit
  // The copy follows the synchronized bit in every cycle, resets included, so a bit left at 1 never starts a run after any reset.
  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start_edge = start_sync & ~start_previous;

  // Gate the sequencer clock
  tmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (~core_reset_n | start_edge | start_pending | flush_request | (state != IDLE)),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  // Choose the next step
  // A pending flush goes ahead of a pending MBIST run. A TAP reset cancels an MBIST run in any phase, and leaves a flush alone.
  // A waiting request begins at the edge at which the last operation ends, so the ports stay held from one to the next.
  assign cancel = testing & tap_reset_sync;
  assign finish = (state == TAIL) & pipeline_empty & ~cancel;

  always_comb begin
    state_after = state;
    case (state)
      IDLE: begin
        state_after = IDLE;
      end
      DRAIN: begin
        if (cancel) begin
          state_after = IDLE;
        end else if (drained) begin
          state_after = DISCARD;
        end
      end
      DISCARD: begin
        if (testing && !cancel) begin
          state_after = MARCH;
        end else begin
          state_after = IDLE;
        end
      end
      MARCH: begin
        if (cancel) begin
          state_after = IDLE;
        end else if (last_operation) begin
          state_after = TAIL;
        end
      end
      TAIL: begin
        if (cancel | pipeline_empty) begin
          state_after = IDLE;
        end
      end
      default: state_after = IDLE;
    endcase
  end

  assign free = state_after == IDLE;
  assign flush_waiting = flush_request & ~flush_end;
  assign begin_flush = free & flush_waiting;
  assign begin_run = free & ~flush_waiting & start_pending & ~tap_reset_sync;
  assign state_next = sequence_state_t'((begin_flush | begin_run) ? DRAIN : state_after);

  // Step the sequencer
  always_ff @(posedge run_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      testing <= 1'b0;
      start_pending <= 1'b0;
      hold_ports <= 1'b0;
      flush_pulse <= 1'b0;
      bist_active <= 1'b0;
      bist_chip_enable <= 1'b0;
    end else begin
      state <= state_next;
      if (free) begin
        testing <= begin_run;
      end
      start_pending <= ~tap_reset_sync & (start_edge | (start_pending & ~begin_run));
      hold_ports <= state_next != IDLE;
      flush_pulse <= state_next == DISCARD;
      bist_active <= state_next == MARCH || state_next == TAIL;
      bist_chip_enable <= state_next == MARCH;
    end
  end

  // Report to the register file
  assign flush_active = hold_ports & ~testing;
  assign mbist_holding = hold_ports & testing;
  assign flush_end = flush_pulse & ~testing;
  assign mbist_discard = flush_pulse & testing & (live_count != 9'd0);
  assign flush_discard = flush_pulse & ~testing & (live_count != 9'd0);

  // Walk the March C- elements
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), one operation per cycle.
  // Element bit 0 is the value written, and its inverse the value read.
  assign single = element == 3'd0 || element == 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign address_done = single | second;
  assign last_address = descending ? bist_address == 8'h00 : bist_address == 8'hFF;
  assign last_operation = element == 3'd5 && bist_address == 8'hFF;

  always_ff @(posedge run_clk) begin
    if (state == DISCARD) begin
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= 8'h00;
    end else if (state == MARCH) begin
      if (!address_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          bist_address <= next_descending ? 8'hFF : 8'h00;
        end else if (descending) begin
          bist_address <= bist_address - 8'd1;
        end else begin
          bist_address <= bist_address + 8'd1;
        end
      end
    end
  end

  assign bist_write_enable = (element == 3'd0) | second;
  assign bist_write_data = {64{element[0]}};
  assign read_now = bist_chip_enable & ~bist_write_enable;

  // Compare the read data
  // The word arrives in the cycle after the read, and the compare is registered before the first failure is kept.
  always_ff @(posedge run_clk) begin
    compare_valid <= read_now;
    compare_value <= ~element[0];
    compare_address <= bist_address;
    for (int index = 0; index < 4; index++) begin
      mismatch[index] <= compare_valid & (bist_read_data[64*index +: 64] != {64{compare_value}});
    end
    mismatch_address <= compare_address;
  end

  assign pipeline_empty = ~compare_valid & (mismatch == 4'b0);

  // Clear done in a core reset
  // done is cleared by the start and raised one cycle after the last result, and stays low while another start waits.
  always_ff @(posedge run_clk) begin
    if (!core_reset_n) begin
      done <= 1'b0;
    end else begin
      done <= ~start_edge & (done | (finish & ~start_pending));
    end
  end

  // Keep the first failure
  // A core reset leaves the result alone, because the TAP's copy of done falls two TCK edges after done and a capture
  // in between must still show the result of the run. The TAP masks the result while its copy of done is low.
  always_ff @(posedge run_clk) begin
    if (begin_run & core_reset_n) begin
      fail <= 1'b0;
      fail_macro <= 2'd0;
      fail_address <= 8'h00;
    end else if (bist_active & ~fail & (mismatch != 4'b0)) begin
      fail <= 1'b1;
      fail_macro <= mismatch[0] ? 2'd0 : mismatch[1] ? 2'd1 : mismatch[2] ? 2'd2 : 2'd3;
      fail_address <= mismatch_address;
    end
  end

endmodule
