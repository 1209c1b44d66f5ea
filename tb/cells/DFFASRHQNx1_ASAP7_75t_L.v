// Simulation model of the kit's flip-flop with asynchronous set and clear.
module DFFASRHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      state <= 1'b0;
    else if (!SETN)
      state <= 1'b1;
    else
      state <= D;

  assign QN = ~state;

endmodule
