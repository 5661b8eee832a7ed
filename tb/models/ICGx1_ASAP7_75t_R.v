// Behavioural model of ICGx1_ASAP7_75t_R

module ICGx1_ASAP7_75t_R (
  ENA,
  SE,
  CLK,
  GCLK
);

  input  ENA;
  input  SE;
  input  CLK;
  output GCLK;

  reg enable_latch;

  // Pass the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
