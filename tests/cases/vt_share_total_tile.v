module banjul_tile(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx2_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_L u_inv_2 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_L u_inv_3 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
endmodule
