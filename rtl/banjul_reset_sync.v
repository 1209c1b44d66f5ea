// Two-stage reset synchronizer: asynchronous assertion, synchronous release.
module banjul_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst_n_sync
);

  wire first_qn;

  // Stage one clears and stage two sets, so the output is low in reset and
  // each stage's QN feeds the next stage with no gate in between.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (rst_n_sync)
  );

endmodule
