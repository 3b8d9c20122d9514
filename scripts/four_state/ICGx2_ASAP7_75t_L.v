module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
