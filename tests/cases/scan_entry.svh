// TAP steps into scan mode

  // Pulse TCK once with TMS and TDI set
  task automatic tck_cycle(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_PS) jtag_tck = 1'b1;
    #(TCK_HALF_PS) jtag_tck = 1'b0;
  endtask

  // Give TRST a falling edge, because a randomly initialized TRST that starts low would never reset the TAP
  task automatic reset_tap();
    jtag_trst_n = 1'b1;
    #(TCK_HALF_PS);
    jtag_trst_n = 1'b0;
    #(TCK_HALF_PS);
    jtag_trst_n = 1'b1;
    #(TCK_HALF_PS);
  endtask

  // Load SCAN into the instruction register and update it
  task automatic load_scan_instruction();
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, 1'((4'b0010 >> i) & 1));
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask
