// Maximum of four signed values, compared in parallel.
module banjul_signed_max4 #(
  parameter WIDTH = 10
) (
  input  wire [WIDTH-1:0] in_0,
  input  wire [WIDTH-1:0] in_1,
  input  wire [WIDTH-1:0] in_2,
  input  wire [WIDTH-1:0] in_3,
  output wire [WIDTH-1:0] max
);

  // PAIRWISE COMPARES
  wire ge_01 = $signed(in_0) >= $signed(in_1);
  wire ge_02 = $signed(in_0) >= $signed(in_2);
  wire ge_03 = $signed(in_0) >= $signed(in_3);
  wire ge_12 = $signed(in_1) >= $signed(in_2);
  wire ge_13 = $signed(in_1) >= $signed(in_3);
  wire ge_23 = $signed(in_2) >= $signed(in_3);

  // ONE-HOT SELECT
  // ties go to the lower input
  wire select_0 = ge_01 & ge_02 & ge_03;
  wire select_1 = ~ge_01 & ge_12 & ge_13;
  wire select_2 = ~ge_02 & ~ge_12 & ge_23;
  wire select_3 = ~ge_03 & ~ge_13 & ~ge_23;

  assign max = ({WIDTH{select_0}} & in_0)
             | ({WIDTH{select_1}} & in_1)
             | ({WIDTH{select_2}} & in_2)
             | ({WIDTH{select_3}} & in_3);

endmodule
