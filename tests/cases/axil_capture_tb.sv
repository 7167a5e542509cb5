// AXI4-Lite capture testbench for the netlists

`timescale 1ps / 1ps

module axil_capture_tb;

  localparam int TOP_CHAINS = 72;
  localparam int MAX_LENGTH = 2048;
  localparam int SHIFT_HALF_PS = 5000;
  localparam int CAPTURE_HALF_PS = 588;
  localparam int TCK_HALF_PS = 20000;
  localparam int RUNS = 8;
  localparam int CAPTURE_PULSE = 3;
  localparam logic [31:0] REGISTER_ID = 32'h7A3C_0100;

  typedef enum int {HOLD, LAUNCH, CAPTURE, TOGGLE} behaviour_t;

  typedef struct {
    string      name;
    bit         loaded;
    bit         launched;
    behaviour_t behaviour;
  } watched_t;

  `include "tmu_top_dut.svh"
  `include "scan_entry.svh"

  // Hold the inputs that the capture leaves idle
  assign hdr_valid = 1'b0;
  assign hdr_data = '0;
  assign post_valid = 1'b0;
  assign post_data = '0;
  assign cpl_ready = 1'b1;

  // Chains and top scan cells, from the chain trace
  // A chain word is its length times two plus its inversion from scan in to scan out. A cell's inversion counts from
  // scan in to the bit that the cell holds.
  logic [31:0] chain_word [TOP_CHAINS];
  int          cell_chain [string];
  int          cell_position [string];
  bit          cell_invert [string];
  int          longest;

  // Bits at scan in for each chain position, and the bits unloaded from it
  bit load_image [TOP_CHAINS][MAX_LENGTH + 1];
  bit unload_image [TOP_CHAINS][MAX_LENGTH + 1];

  watched_t watched [$];
  int       errors;
  bit       divider_load;

  task automatic read_cells(input string folder);
    int file;
    int chain;
    int position;
    int invert;
    string name;
    $readmemh({folder, "/chains.mem"}, chain_word);
    longest = 0;
    for (int index = 0; index < TOP_CHAINS; index++) begin
      if (chain_word[index] / 2 > longest) longest = chain_word[index] / 2;
    end
    file = $fopen({folder, "/cells.txt"}, "r");
    if (file == 0) begin
      $display("axil_capture: cannot open %s/cells.txt", folder);
      errors++;
      return;
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, position, invert, name) == 4) begin
      cell_chain[name] = chain;
      cell_position[name] = position;
      cell_invert[name] = 1'(invert);
    end
    $fclose(file);
    $display("axil_capture: %0d top cells on %0d chains, longest %0d flops", cell_chain.num(), TOP_CHAINS, longest);
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("axil_capture: chain lengths unusable, longest %0d", longest);
      errors++;
    end
  endtask

  function automatic bit known(input string name);
    if (!cell_chain.exists(name)) begin
      $display("axil_capture: no scan cell %s in the chains", name);
      errors++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Place a cell's value in the load
  task automatic load_cell(input string name, input bit value);
    if (known(name)) load_image[cell_chain[name]][cell_position[name]] = value ^ cell_invert[name];
  endtask

  // Read a cell's value from the unload
  function automatic bit unloaded(input string name);
    int chain;
    if (!known(name)) return 1'b0;
    chain = cell_chain[name];
    return unload_image[chain][cell_position[name]] ^ chain_word[chain][0] ^ cell_invert[name];
  endfunction

  function automatic bit expected(input watched_t entry, input int pulses);
    case (entry.behaviour)
      LAUNCH: return pulses >= 1 ? entry.launched : entry.loaded;
      CAPTURE: return pulses >= CAPTURE_PULSE ? entry.launched : entry.loaded;
      TOGGLE: return entry.loaded ^ 1'(pulses % 2);
      default: return entry.loaded;
    endcase
  endfunction

  task automatic watch(input string name, input bit loaded, input bit launched, input behaviour_t behaviour);
    watched.push_back('{name, loaded, launched, behaviour});
    load_cell(name, loaded);
  endtask

  // Shift every chain once, loading the load image and keeping what comes out
  // Each chain is shifted as often as the longest, so a shorter chain's first bits fall out at scan out.
  task automatic shift_chains();
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        int length;
        int position;
        length = int'(chain_word[chain] / 2);
        if (length - step >= 1) unload_image[chain][length - step] = scan_out[chain];
        position = longest - step;
        scan_in[chain] = position <= length ? load_image[chain][position] : 1'b0;
      end
      #(SHIFT_HALF_PS) clk = 1'b1;
      #(SHIFT_HALF_PS) clk = 1'b0;
    end
  endtask

  // Fill the load with random bits, then set the divider and the reset stages
  // With the divider and the phase register at 1, axil_clk passes pulses 1 and 3, and the register file takes
  // requests in the cycles that end with pulses 1 and 3.
  task automatic plan_common();
    watched.delete();
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      for (int position = 0; position <= MAX_LENGTH; position++) load_image[chain][position] = 1'($urandom);
    end
    watch("u_core_reset_sync.second_stage_reg", 1'b1, 1'b1, HOLD);
    for (int stage = 0; stage < 5; stage++) begin
      watch($sformatf("core_reset_delay[%0d]_reg", stage), 1'b1, 1'b1, HOLD);
    end
    watch("core_reset_n_reg", 1'b1, 1'b1, HOLD);
    watch("u_control.u_clock_div.u_reset_sync.second_stage_reg", 1'b1, 1'b1, HOLD);
    watch("u_control.u_clock_div.divider_reg", divider_load, 1'b0, TOGGLE);
    watch("s_axil_phase_reg", divider_load, 1'b0, TOGGLE);
  endtask

  // Plan the path inside the slave
  // A write response taken at pulse 1 leaves the slave idle, so pulse 3 chooses the waiting write and raises
  // write_ready.
  task automatic plan_slave();
    plan_common();
    watch("u_control.u_axil_slave.write_response_reg", 1'b1, 1'b0, LAUNCH);
    watch("u_control.u_axil_slave.write_ready_reg", 1'b0, 1'b1, CAPTURE);
    watch("u_control.u_axil_slave.read_ready_reg", 1'b0, 1'b0, HOLD);
    watch("u_control.u_axil_slave.request_valid_reg", 1'b0, 1'b0, HOLD);
    watch("u_control.u_axil_slave.read_response_reg", 1'b0, 1'b0, HOLD);
    watch("u_control.u_regs.response_valid_reg", 1'b0, 1'b0, HOLD);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = 8'h04;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0000_0001;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'h00;
    s_axil_rready = 1'b1;
  endtask

  // Plan the path from the slave into the register file
  // The read of ID is taken at pulse 1, and the register file answers it in the cycle that ends with pulse 3.
  task automatic plan_registers();
    plan_common();
    watch("u_control.u_axil_slave.read_ready_reg", 1'b1, 1'b0, LAUNCH);
    watch("u_control.u_axil_slave.request_valid_reg", 1'b0, 1'b1, LAUNCH);
    watch("u_control.u_axil_slave.request_write_reg", 1'b1, 1'b0, LAUNCH);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      watch($sformatf("u_control.u_axil_slave.request_address[%0d]_reg", bit_index), 1'b1, 1'b0, LAUNCH);
    end
    watch("u_control.u_axil_slave.write_ready_reg", 1'b0, 1'b0, HOLD);
    watch("u_control.u_axil_slave.write_response_reg", 1'b0, 1'b0, HOLD);
    watch("u_control.u_axil_slave.read_response_reg", 1'b0, 1'b0, HOLD);
    watch("u_control.u_regs.response_valid_reg", 1'b0, 1'b1, CAPTURE);
    watch("u_control.u_regs.response_error_reg", 1'b1, 1'b0, CAPTURE);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      watch($sformatf("u_control.u_regs.response_data[%0d]_reg", bit_index), ~REGISTER_ID[bit_index],
            REGISTER_ID[bit_index], CAPTURE);
    end
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 8'h00;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 8'h00;
    s_axil_rready = 1'b1;
  endtask

  function automatic bit loaded_value(input string name);
    foreach (watched[index]) begin
      if (watched[index].name == name) return watched[index].loaded;
    end
    return 1'b0;
  endfunction

  // Compare the slave's outputs with the load, which confirms the polarity of its cells
  task automatic measure_outputs();
    bit reset_stage;
    reset_stage = loaded_value("u_control.u_clock_div.u_reset_sync.second_stage_reg");
    if (s_axil_phase !== loaded_value("s_axil_phase_reg")
        || s_axil_awready !== (loaded_value("u_control.u_axil_slave.write_ready_reg") & reset_stage)
        || s_axil_arready !== (loaded_value("u_control.u_axil_slave.read_ready_reg") & reset_stage)
        || s_axil_bvalid !== (loaded_value("u_control.u_axil_slave.write_response_reg") & reset_stage)
        || s_axil_rvalid !== (loaded_value("u_control.u_axil_slave.read_response_reg") & reset_stage)) begin
      $display("axil_capture: outputs disagree with the load: phase %b awready %b arready %b bvalid %b rvalid %b",
               s_axil_phase, s_axil_awready, s_axil_arready, s_axil_bvalid, s_axil_rvalid);
      errors++;
    end
  endtask

  // Pulse clk at speed with scan_en low
  task automatic capture(input int pulses);
    scan_en = 1'b0;
    #(SHIFT_HALF_PS);
    repeat (pulses) begin
      #(CAPTURE_HALF_PS) clk = 1'b1;
      #(CAPTURE_HALF_PS) clk = 1'b0;
    end
    #(SHIFT_HALF_PS);
    scan_en = 1'b1;
    #(SHIFT_HALF_PS);
  endtask

  // Name a cell by its last hierarchy level without the _reg suffix
  function automatic string short_name(input string name);
    int start;
    start = 0;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == ".") start = index + 1;
    end
    return name.substr(start, name.len() - 5);
  endfunction

  function automatic bit is_bus_bit(input string name);
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "[") return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] unloaded_word(input string prefix, input int width);
    logic [31:0] word;
    word = '0;
    for (int index = 0; index < width; index++) begin
      word[index] = unloaded($sformatf("%s[%0d]_reg", prefix, index));
    end
    return word;
  endfunction

  function automatic string pulse_count(input int pulses);
    if (pulses == 1) return "1 capture pulse";
    return $sformatf("%0d capture pulses", pulses);
  endfunction

  function automatic logic [31:0] expected_word(input watched_t cells [$], input string prefix, input int width,
                                                input int pulses);
    logic [31:0] word;
    word = '0;
    foreach (cells[index]) begin
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        if (cells[index].name == $sformatf("%s[%0d]_reg", prefix, bit_index)) begin
          word[bit_index] = expected(cells[index], pulses);
        end
      end
    end
    return word;
  endfunction

  // Show a bus from the unload, with the expected value when they differ
  function automatic string bus_value(input watched_t cells [$], input string prefix, input int width,
                                      input int pulses);
    logic [31:0] value;
    logic [31:0] wanted;
    value = unloaded_word(prefix, width);
    wanted = expected_word(cells, prefix, width, pulses);
    if (value == wanted) return $sformatf(" %s %h", short_name({prefix, "_reg"}), value);
    return $sformatf(" %s %h (expected %h)", short_name({prefix, "_reg"}), value, wanted);
  endfunction

  // Compare every watched cell with its expected value
  task automatic check(input watched_t cells [$], input string pattern, input int pulses);
    int wrong;
    string values;
    wrong = 0;
    values = "";
    foreach (cells[index]) begin
      bit value;
      bit wanted;
      value = unloaded(cells[index].name);
      wanted = expected(cells[index], pulses);
      if (cells[index].behaviour != HOLD && !is_bus_bit(cells[index].name)) begin
        values = {values, $sformatf(" %s %b", short_name(cells[index].name), value)};
      end
      if (value != wanted && !is_bus_bit(cells[index].name)) begin
        $display("axil_capture: %s after %s: %s is %b, expected %b", pattern, pulse_count(pulses),
                 cells[index].name, value, wanted);
      end
      if (value != wanted) wrong++;
    end
    if (pattern == "registers") begin
      values = {values, bus_value(cells, "u_control.u_axil_slave.request_address", 6, pulses),
                bus_value(cells, "u_control.u_regs.response_data", 32, pulses)};
    end
    $display("axil_capture: %s after %s:%s, %0d of %0d cells wrong", pattern, pulse_count(pulses), values, wrong,
             cells.size());
    errors += wrong;
  endtask

  string folder;
  int    runs;

  initial begin
    errors = 0;
    runs = 0;
    if (!$value$plusargs("cells=%s", folder)) begin
      $display("axil_capture: no +cells= folder given");
      $display("axil_capture: FAIL");
      $finish;
    end
    divider_load = !$test$plusargs("divider_zero");
    read_cells(folder);

    // Hold the core and AXI4-Lite resets with the clock stopped
    clk = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 8'h00;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'h00;
    s_axil_rready = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;

    // Reset the TAP and load SCAN into its instruction register
    reset_tap();
    $display("axil_capture: entering test mode through the TAP");
    load_scan_instruction();

    // Raise scan_en, then release the resets so that the first synchronizer stages load 1 while shifting
    scan_en = 1'b1;
    #(SHIFT_HALF_PS);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    #(SHIFT_HALF_PS);
    if (!divider_load) $display("axil_capture: loading the divider and phase registers with 0");

    // Apply each pattern with no capture pulse, then one, two and three
    // The run without a pulse unloads exactly what was loaded. The unload of each capture is shifted out while the
    // next load is shifted in.
    if (errors == 0) begin
      watched_t captured [$];
      string captured_pattern;
      int captured_pulses;
      for (int run = 0; run <= RUNS; run++) begin
        string pattern;
        int pulses;
        pattern = run < RUNS / 2 ? "slave" : "registers";
        pulses = run % (RUNS / 2);
        if (run == RUNS) plan_common();
        else if (run < RUNS / 2) plan_slave();
        else plan_registers();
        if (run < RUNS) begin
          $display("axil_capture: %s, loading %0d chains for %s", pattern, TOP_CHAINS, pulse_count(pulses));
        end else begin
          $display("axil_capture: unloading the last capture");
        end
        shift_chains();
        if (run > 0) begin
          check(captured, captured_pattern, captured_pulses);
          runs++;
        end
        if (run < RUNS) begin
          measure_outputs();
          capture(pulses);
          captured = watched;
          captured_pattern = pattern;
          captured_pulses = pulses;
        end
      end
    end

    if (errors == 0 && runs == RUNS) begin
      $display("axil_capture: PASS, %0d captures, launch at pulse 1 and capture at pulse %0d", runs, CAPTURE_PULSE);
    end else begin
      $display("axil_capture: FAIL, %0d errors in %0d captures", errors, runs);
    end
    $finish;
  end

endmodule
