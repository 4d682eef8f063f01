module ICGx1_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
