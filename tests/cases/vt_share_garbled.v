module garbled(a, y);
  input a;
  output y;
  INVx2_ASAP7_75t_L u_inv (.A(a), .Y(y));
  always @(a) y = a;
endmodule
