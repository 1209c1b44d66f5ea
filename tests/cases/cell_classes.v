module cell_case(clk, in_data);
  input clk;
  input [0:0] in_data;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  wire net6;
  wire net7;
  wire net8;
  wire net9;
  INVx1_ASAP7_75t_L _1_ (.A(net1), .Y(net2));
  TIEHIx1_ASAP7_75t_L _2_ (.H(net9));
  DFFHQNx1_ASAP7_75t_L \u_hub.head[0]$_DFF_P_  (.CLK(clk), .D(net3), .QN(net8));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_mem_if.alpha_data_q[0]$_DFFE_PP_  (.CLK(clk), .D(net5), .QN(net6));
  banjul_tile \g_lane[0].u_tile  (.clk(clk), .in_a(net8), .out_b(net4));
  fakeram7_64x256 \g_lane[0].g_alpha[0].u_alpha_ram.u_macro  (.clk(clk), .wd_in(net7), .we_in(net9));
endmodule
