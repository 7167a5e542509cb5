// Four-state reset testbench

`timescale 1ps / 1ps

module reset_xsim_tb;

  localparam int CLK_HALF_PS = 588;
  localparam int TCK_HALF_PS = 20000;
  localparam logic [31:0] IDCODE_VALUE = 32'h17A3_C001;

  `include "tmu_top_dut.svh"

  // Free-running core clock
  initial clk = 1'b0;
  always #(CLK_HALF_PS) clk = ~clk;

  // Test clock, running only while enabled
  logic tck_running;
  initial begin
    jtag_tck = 1'b0;
    tck_running = 1'b0;
  end
  always begin
    wait (tck_running);
    #(TCK_HALF_PS) jtag_tck = 1'b1;
    #(TCK_HALF_PS) jtag_tck = 1'b0;
  end

  // Check the control outputs in the middle of every clk cycle
  string      case_name;
  logic       checking;
  int         checks;
  int         errors;
  logic [1:0] phase_history;
  int         phase_toggles;

  task automatic report_unknown(input string name, input logic [1:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("reset_xsim: %s: %s is %b at %0t ps", case_name, name, value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      report_unknown("hdr_ready", {1'b0, hdr_ready});
      report_unknown("post_ready", {1'b0, post_ready});
      report_unknown("cpl_valid", {1'b0, cpl_valid});
      report_unknown("s_axil_phase", {1'b0, s_axil_phase});
      report_unknown("s_axil_awready", {1'b0, s_axil_awready});
      report_unknown("s_axil_wready", {1'b0, s_axil_wready});
      report_unknown("s_axil_bvalid", {1'b0, s_axil_bvalid});
      report_unknown("s_axil_bresp", s_axil_bresp);
      report_unknown("s_axil_arready", {1'b0, s_axil_arready});
      report_unknown("s_axil_rvalid", {1'b0, s_axil_rvalid});
      report_unknown("s_axil_rresp", s_axil_rresp);
      report_unknown("jtag_tdo", {1'b0, jtag_tdo});
      phase_history = {phase_history[0], s_axil_phase};
      if (phase_history == 2'b01 || phase_history == 2'b10) begin
        phase_toggles++;
      end
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Read IDCODE from Test-Logic-Reset, starting at the first TCK edge
  task automatic read_idcode();
    logic [31:0] idcode;
    jtag_tms = 1'b0;
    tck_running = 1'b1;
    @(posedge jtag_tck);
    @(negedge jtag_tck);
    jtag_tms = 1'b1;
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
    @(negedge jtag_tck);
    @(negedge jtag_tck);
    for (int i = 0; i < 32; i++) begin
      jtag_tms = i == 31;
      @(posedge jtag_tck);
      idcode[i] = jtag_tdo;
      @(negedge jtag_tck);
    end
    jtag_tms = 1'b1;
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
    @(negedge jtag_tck);
    tck_running = 1'b0;
    $display("reset_xsim: %s: IDCODE read %h", case_name, idcode);
    if (idcode !== IDCODE_VALUE) begin
      errors++;
      $display("reset_xsim: %s: IDCODE %h, expected %h", case_name, idcode, IDCODE_VALUE);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "all";
    end
    checking = 1'b0;
    checks = 0;
    errors = 0;
    phase_history = 2'b00;
    phase_toggles = 0;

    // Drive every input to a known idle value
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    post_valid = 1'b0;
    post_data = '0;
    cpl_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset_xsim: case %s starts", case_name);

    // Select the case with if, because Icarus mis-evaluates a case statement on a string
    if (case_name == "all") begin
      // Assert all three resets together with both clocks running
      jtag_trst_n = 1'b0;
      tck_running = 1'b1;
      clk_cycles(12);
      $display("reset_xsim: %s: resets have acted at %0t ps, checking outputs", case_name, $time);
      checking = 1'b1;
      clk_cycles(8);
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      jtag_trst_n = 1'b1;
      $display("reset_xsim: %s: resets released at %0t ps", case_name, $time);
      clk_cycles(200);
      tck_running = 1'b0;
    end else if (case_name == "axil") begin
      // Reset the TAP first, only so that jtag_tdo is defined
      jtag_trst_n = 1'b0;
      #(TCK_HALF_PS);
      jtag_trst_n = 1'b1;

      // Hold the core in reset and release the AXI4-Lite reset
      clk_cycles(12);
      $display("reset_xsim: %s: AXI4-Lite reset has acted at %0t ps, checking outputs", case_name, $time);
      checking = 1'b1;
      clk_cycles(8);
      s_axil_aresetn = 1'b1;
      $display("reset_xsim: %s: s_axil_aresetn released, rst_n held low, at %0t ps", case_name, $time);
      clk_cycles(20);
      phase_toggles = 0;
      clk_cycles(100);
      $display("reset_xsim: %s: s_axil_phase toggled %0d times in the last 100 cycles", case_name, phase_toggles);
      if (phase_toggles < 99) begin
        errors++;
        $display("reset_xsim: %s: s_axil_phase does not alternate in core reset", case_name);
      end
    end else if (case_name == "trst") begin
      // Pulse TRST with TCK stopped, inside the core and AXI4-Lite resets
      clk_cycles(12);
      jtag_trst_n = 1'b0;
      #(TCK_HALF_PS);
      jtag_trst_n = 1'b1;
      $display("reset_xsim: %s: TRST pulsed with TCK stopped at %0t ps", case_name, $time);
      clk_cycles(4);
      $display("reset_xsim: %s: resets have acted at %0t ps, checking outputs", case_name, $time);
      checking = 1'b1;
      clk_cycles(4);
      rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      $display("reset_xsim: %s: core and AXI4-Lite resets released at %0t ps", case_name, $time);
      clk_cycles(100);
      read_idcode();
      clk_cycles(20);
    end else begin
      $display("reset_xsim: unknown case %s", case_name);
      errors++;
    end

    if (checks == 0) begin
      errors++;
    end
    $display("reset_xsim: %s: %0d cycles checked, %0d errors", case_name, checks, errors);
    if (errors == 0) begin
      $display("reset_xsim: case %s PASS", case_name);
    end else begin
      $display("reset_xsim: case %s FAIL", case_name);
    end
    $finish;
  end

endmodule
