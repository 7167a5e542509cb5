// JTAG test access port

module tmu_tap
  import tmu_pkg::*;
(
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  input  logic       jtag_trst_n,

  output logic       test_mode,
  output logic       tap_reset,
  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  input  logic [1:0] mbist_fail_macro,
  input  logic [7:0] mbist_fail_address
);

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;

  // Controller states, in the encoding of the standard's example
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] capture_value;
  logic [31:0] shift_value;
  logic        done_sync;
  logic [10:0] result;

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Update state, instruction and mode bits
  // TRST acts asynchronously because TCK may be stopped while it is low.
  // tap_reset is a register of its own, so the level that crosses to clk never glitches.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
      instruction <= IDCODE;
      test_mode <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      state <= state_next;
      tap_reset <= state_next == TEST_LOGIC_RESET;
      if (state_next == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
        test_mode <= 1'b0;
        mbist_start <= 1'b0;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
        test_mode <= test_mode | (instruction_shift == SCAN);
      end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
        mbist_start <= data_shift[0];
      end
    end
  end

  // Synchronize MBIST done
  tmu_sync u_done_sync (
    .clk      (jtag_tck),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  // Select the captured word
  // The result bits are stable whenever the synchronized done is high, so they are taken as data qualified by it.
  assign result = {mbist_fail_address, mbist_fail_macro, mbist_fail} & {11{done_sync}};

  always_comb begin
    case (instruction)
      IDCODE: capture_value = JTAG_IDCODE;
      MBIST_CTRL: capture_value = {31'b0, mbist_start};
      MBIST_STATUS: capture_value = {20'b0, result, done_sync};
      default: capture_value = 32'b0;
    endcase
  end

  // Enter TDI at the top of the selected register
  always_comb begin
    shift_value = {jtag_tdi, data_shift[31:1]};
    if (instruction == MBIST_STATUS) begin
      shift_value[11] = jtag_tdi;
    end else if (instruction != IDCODE) begin
      shift_value[0] = jtag_tdi;
    end
  end

  // Capture and shift
  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end

    if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
