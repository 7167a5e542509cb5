// Integrated clock gate cell model

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The tile's gates are sized up to ICGx3 with the clock tree
module ICGx3_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The top's gates are sized up to ICGx4 with the clock tree
module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The tile's root gate is sized up to ICGx5 with the clock tree
module ICGx5_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
