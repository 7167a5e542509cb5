// Descriptor SRAM model with one faulty cell

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  logic [63:0] word;
  int          macro;
  int          fault_macro;
  int          fault_address;
  int          fault_bit;
  int          fault_value;
  int          aggressor;
  bit          stuck;
  bit          coupled;

  // Take the macro number from the last single-digit index in the instance path
  function automatic int macro_from_path(string path);
    int number;
    number = -1;
    for (int i = 0; i + 2 < path.len(); i++) begin
      if (path[i] == "[" && path[i + 2] == "]" && path[i + 1] >= "0" && path[i + 1] <= "3") begin
        number = int'(path[i + 1]) - int'("0");
      end
    end
    return number;
  endfunction

  // Read the fault from the plusargs
  initial begin
    macro = macro_from_path($sformatf("%m"));
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 255;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 63;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1;
    if (!$value$plusargs("fault_aggressor=%d", aggressor)) aggressor = -1;
    if (fault_macro >= 0 && macro < 0) begin
      $display("BENCH FAIL fault model finds no macro number in %m");
      $finish;
    end
    stuck = fault_macro >= 0 && macro == fault_macro && aggressor < 0;
    coupled = fault_macro >= 0 && macro == fault_macro && aggressor >= 0;
    if (stuck) begin
      $display("fault model: macro %0d (%m) address %0d bit %0d stuck at %0d", macro, fault_address, fault_bit,
               fault_value);
    end
    if (coupled) begin
      $display("fault model: macro %0d (%m) address %0d bit %0d set to %0d by a falling write at address %0d",
               macro, fault_address, fault_bit, fault_value, aggressor);
    end
  end

  // Write replaces the word and a read returns the old one, as in the fault-free model
  // A stuck cell reads its stuck value. A coupled cell takes the fault value whenever a write makes the same bit
  // of the aggressor fall from 1 to 0.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (coupled && int'(addr_in) == aggressor && memory[addr_in][fault_bit] && !wd_in[fault_bit]) begin
          memory[fault_address][fault_bit] <= 1'(fault_value);
        end
      end
      word = memory[addr_in];
      if (stuck && int'(addr_in) == fault_address) word[fault_bit] = 1'(fault_value);
      rd_out <= word;
    end
  end

endmodule
