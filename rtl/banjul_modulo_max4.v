// Modulo maximum of four 8-bit state metrics, compared in parallel.
module banjul_modulo_max4 (
  input  wire [7:0] in_0,
  input  wire [7:0] in_1,
  input  wire [7:0] in_2,
  input  wire [7:0] in_3,
  output wire [7:0] max
);

  // sign bit of the 8-bit difference, from its borrow into bit 7
  function modulo_ge;
    input [7:0] left;
    input [7:0] right;
    modulo_ge = ~(left[7] ^ right[7] ^ (left[6:0] < right[6:0]));
  endfunction

  // PAIRWISE COMPARES
  wire ge_01 = modulo_ge(in_0, in_1);
  wire ge_02 = modulo_ge(in_0, in_2);
  wire ge_03 = modulo_ge(in_0, in_3);
  wire ge_12 = modulo_ge(in_1, in_2);
  wire ge_13 = modulo_ge(in_1, in_3);
  wire ge_23 = modulo_ge(in_2, in_3);

  // ONE-HOT SELECT
  // Ties go to the lower input. The select stays one-hot because every
  // compared pair differs by less than 128.
  wire select_0 = ge_01 & ge_02 & ge_03;
  wire select_1 = ~ge_01 & ge_12 & ge_13;
  wire select_2 = ~ge_02 & ~ge_12 & ge_23;
  wire select_3 = ~ge_03 & ~ge_13 & ~ge_23;

  assign max = ({8{select_0}} & in_0)
             | ({8{select_1}} & in_1)
             | ({8{select_2}} & in_2)
             | ({8{select_3}} & in_3);

endmodule
