module banjul_det(clk, a, y);
  input clk;
  input a;
  output [1:0] y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  BUFx2_ASAP7_75t_L u_in (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf_1 (.A(n0), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf_2 (.A(n0), .Y(n3));
  banjul_tile \g_lane[0].u_tile  (.clk(clk), .a(n1), .y(y[0]));
  banjul_tile \g_lane[1].u_tile  (.clk(clk), .a(n2), .y(y[1]));
  fakeram_256x64 u_ram ();
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
