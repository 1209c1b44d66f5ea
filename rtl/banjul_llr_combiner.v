// Bit LLR of one step from the forward, branch and backward metrics, four stages.
module banjul_llr_combiner (
  input  wire         clk,
  input  wire         advance,
  input  wire         scan_en,
  input  wire [255:0] alpha,
  input  wire [255:0] beta,
  input  wire [63:0]  gamma,
  input  wire [4:0]   scale,
  output wire [5:0]   llr
);

  // CLOCK GATE
  wire gated_clk;

  banjul_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BRANCH ORDER
  // The 28 legal branches on bit a are numbered in state order; a branch
  // from a state with g = 3 exists only for a = not a[k-3].
  function integer branch_source;
    input integer bit_value;
    input integer index;
    integer state;
    integer count;
    begin
      branch_source = 0;
      count = 0;
      for (state = 0; state < 32; state = state + 1) begin
        if (!(state / 8 == 3 && bit_value == state % 2)) begin
          if (count == index)
            branch_source = state;
          count = count + 1;
        end
      end
    end
  endfunction

  function integer branch_target;
    input integer state;
    input integer bit_value;
    begin
      if (bit_value != state % 2)
        branch_target = 4 * bit_value + (state % 8) / 2;
      else
        branch_target = 8 * (state / 8 + 1) + 4 * bit_value + (state % 8) / 2;
    end
  endfunction

  // STAGE 1: REBASE, BRANCH SUMS AND FIRST MAXIMA
  wire [255:0] alpha_rebased;
  wire [255:0] beta_rebased;

  genvar state;
  generate
    for (state = 0; state < 32; state = state + 1) begin : g_rebase
      assign alpha_rebased[8 * state +: 8] = alpha[8 * state +: 8] - alpha[7:0];
      assign beta_rebased[8 * state +: 8] = beta[8 * state +: 8] - beta[7:0];
    end
  endgenerate

  reg  [139:0] group_1 [0:1];  // seven maxima of four branches per bit
  reg  [4:0]   scale_1;
  wire [139:0] group [0:1];

  genvar bit_value;
  genvar index;
  genvar slot;
  generate
    for (bit_value = 0; bit_value < 2; bit_value = bit_value + 1) begin : g_bit
      wire [279:0] branch_sum;

      for (index = 0; index < 28; index = index + 1) begin : g_branch
        localparam integer SOURCE = branch_source(bit_value, index);
        localparam integer TARGET = branch_target(SOURCE, bit_value);
        localparam integer PATTERN = 8 * bit_value + SOURCE % 8;

        wire        [7:0] alpha_value = alpha_rebased[8 * SOURCE +: 8];
        wire        [7:0] beta_value = beta_rebased[8 * TARGET +: 8];
        wire signed [9:0] alpha_term = {{2{alpha_value[7]}}, alpha_value};
        wire signed [9:0] beta_term = {{2{beta_value[7]}}, beta_value};
        wire signed [9:0] gamma_term = $signed({6'd0, gamma[4 * PATTERN +: 4]});
        wire signed [9:0] sum = alpha_term + beta_term + gamma_term;

        assign branch_sum[10 * index +: 10] = sum;
      end

      for (slot = 0; slot < 7; slot = slot + 1) begin : g_group
        banjul_signed_max4 #(.WIDTH(10)) u_max (
          .in_0 (branch_sum[10 * (4 * slot + 0) +: 10]),
          .in_1 (branch_sum[10 * (4 * slot + 1) +: 10]),
          .in_2 (branch_sum[10 * (4 * slot + 2) +: 10]),
          .in_3 (branch_sum[10 * (4 * slot + 3) +: 10]),
          .max  (group[bit_value][10 * slot +: 10])
        );
      end
    end
  endgenerate

  always @(posedge gated_clk) begin
    group_1[0] <= group[0];
    group_1[1] <= group[1];
    scale_1 <= scale;
  end

  // STAGE 2: SECOND MAXIMA
  reg  [19:0] pair_2 [0:1];
  reg  [4:0]  scale_2;
  wire [19:0] pair [0:1];

  generate
    for (bit_value = 0; bit_value < 2; bit_value = bit_value + 1) begin : g_pair
      banjul_signed_max4 #(.WIDTH(10)) u_max_low (
        .in_0 (group_1[bit_value][0 +: 10]),
        .in_1 (group_1[bit_value][10 +: 10]),
        .in_2 (group_1[bit_value][20 +: 10]),
        .in_3 (group_1[bit_value][30 +: 10]),
        .max  (pair[bit_value][0 +: 10])
      );

      banjul_signed_max4 #(.WIDTH(10)) u_max_high (
        .in_0 (group_1[bit_value][40 +: 10]),
        .in_1 (group_1[bit_value][50 +: 10]),
        .in_2 (group_1[bit_value][60 +: 10]),
        .in_3 (group_1[bit_value][60 +: 10]),
        .max  (pair[bit_value][10 +: 10])
      );
    end
  endgenerate

  always @(posedge gated_clk) begin
    pair_2[0] <= pair[0];
    pair_2[1] <= pair[1];
    scale_2 <= scale_1;
  end

  // STAGE 3: DIFFERENCE
  wire signed [9:0] pair_zero_low = pair_2[0][0 +: 10];
  wire signed [9:0] pair_zero_high = pair_2[0][10 +: 10];
  wire signed [9:0] pair_one_low = pair_2[1][0 +: 10];
  wire signed [9:0] pair_one_high = pair_2[1][10 +: 10];

  wire signed [9:0]  best_zero = (pair_zero_low >= pair_zero_high) ? pair_zero_low : pair_zero_high;
  wire signed [9:0]  best_one = (pair_one_low >= pair_one_high) ? pair_one_low : pair_one_high;
  wire signed [10:0] delta = {best_one[9], best_one} - {best_zero[9], best_zero};

  reg        negative_3;
  reg [9:0]  magnitude_3;
  reg [4:0]  scale_3;

  // |delta| is at most 1023, so ten bits hold it
  wire [9:0] delta_magnitude = delta[10] ? 10'd0 - delta[9:0] : delta[9:0];

  always @(posedge gated_clk) begin
    negative_3 <= delta[10];
    magnitude_3 <= delta_magnitude;
    scale_3 <= scale_2;
  end

  // STAGE 4: SCALE, ROUND AND CLAMP
  wire [14:0] product = magnitude_3 * scale_3;
  wire [14:0] rounded = product + 15'd8;
  wire [4:0]  clamped = (rounded >= 15'd512) ? 5'd31 : rounded[8:4];

  reg [5:0] llr_4;

  always @(posedge gated_clk)
    llr_4 <= negative_3 ? 6'd0 - {1'b0, clamped} : {1'b0, clamped};

  assign llr = llr_4;

endmodule
