// MBIST testbench for the netlist

`timescale 1ps / 1ps

module mbist_netlist_tb;

  localparam int CLK_HALF_PS = 588;
  localparam int TCK_HALF_PS = 20000;
  localparam int POLL_LIMIT = 40;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  `include "tmu_top_dut.svh"

  // Hold the inputs that MBIST leaves idle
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
  assign scan_en = 1'b0;
  assign scan_in = '0;

  initial clk = 1'b0;
  always #(CLK_HALF_PS) clk = ~clk;

  // Drive TMS and TDI, sample TDO before the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_PS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF_PS);
    jtag_tck = 1'b0;
  endtask

  // Scan an instruction from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, instruction[i], unused);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // Scan a data register of up to 12 bits, least significant bit first
  task automatic scan_dr(input int bits, input logic [11:0] data_in, output logic [11:0] data_out);
    logic unused;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, data_in[i], data_out[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  int fault_macro;
  int fault_address;
  logic [11:0] status;
  logic [11:0] ignored;
  logic unused;
  int polls;
  bit passed;

  initial begin
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 255;

    // Apply all three resets
    // TRST is raised first, because a randomly initialized TRST that starts low would never reset the TAP.
    jtag_trst_n = 1'b1;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    #(TCK_HALF_PS);
    jtag_trst_n = 1'b0;
    repeat (20) @(posedge clk);
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (20) @(posedge clk);
    $display("mbist_netlist: resets released at %0t ps", $time);

    // Start a run with MBIST_CTRL written 0 then 1
    tck_cycle(1'b0, 1'b0, unused);
    scan_ir(IR_MBIST_CTRL);
    scan_dr(1, 12'h000, ignored);
    scan_dr(1, 12'h001, ignored);
    $display("mbist_netlist: MBIST_CTRL written 0 then 1 at %0t ps", $time);

    // Poll MBIST_STATUS until done
    scan_ir(IR_MBIST_STATUS);
    status = '0;
    polls = 0;
    while (!status[0] && polls < POLL_LIMIT) begin
      scan_dr(12, 12'h000, status);
      polls++;
    end
    $display("mbist_netlist: status %03h after %0d polls at %0t ps: done %b fail %b macro %0d address %0d",
             status, polls, $time, status[0], status[1], status[3:2], status[11:4]);

    // Judge the result against the fault that the model was given
    if (^status === 1'bx) begin
      passed = 1'b0;
      $display("mbist_netlist: status is unknown");
    end else if (!status[0]) begin
      passed = 1'b0;
      $display("mbist_netlist: done never rose");
    end else if (fault_macro < 0) begin
      passed = !status[1];
      $display("mbist_netlist: no fault injected, fail expected 0");
    end else begin
      passed = status[1] && status[3:2] == 2'(fault_macro) && status[11:4] == 8'(fault_address);
      $display("mbist_netlist: fault injected in macro %0d at address %0d, fail expected 1", fault_macro,
               fault_address);
    end
    $display("mbist_netlist: %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
