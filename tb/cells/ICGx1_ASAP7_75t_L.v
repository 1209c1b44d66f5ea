// Simulation model of the kit's integrated clock gate (latch and AND).
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK,
  output wire IQ
);

  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  assign IQ = enable_latch;
  assign GCLK = CLK & enable_latch;

endmodule
