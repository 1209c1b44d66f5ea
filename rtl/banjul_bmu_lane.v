// Branch metrics of the 16 data patterns of one step, in three stages.
module banjul_bmu_lane (
  input  wire         clk,
  input  wire         advance,
  input  wire         scan_en,
  input  wire [7:0]   sample,
  input  wire [7:0]   sample_1,
  input  wire [7:0]   sample_2,
  input  wire [4:0]   prior,
  input  wire [7:0]   bank_select,                 // eight copies of one select
  input  wire [383:0] bank_0,
  input  wire [383:0] bank_1,
  input  wire         weight_0,
  input  wire         weight_1,
  output wire [63:0]  gamma
);

  // CLOCK GATE
  wire gated_clk;

  banjul_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STAGE 1: BANK AND CLIPPED ERROR
  // Each copy of the bank select picks the parameters of two patterns: one
  // register drove all 385 selects through 74 ps of buffers, the tile's
  // worst paths at 769 ps (run pins-1).
  wire [383:0] bank;
  wire         prior_weight = bank_select[0] ? weight_1 : weight_0;

  wire signed [7:0] y0 = sample;
  wire signed [7:0] y1 = sample_1;
  wire signed [7:0] y2 = sample_2;

  // b = clamp(lambda >>> (1 + P), -7, 7), both weights computed from the prior.
  // The weight is chosen last, since the bank select arrives late from its
  // fan-out to the set.
  wire signed [4:0] halved_prior = $signed(prior) >>> 1;
  wire signed [3:0] prior_bonus = (halved_prior == -5'sd8) ? -4'sd7 : halved_prior[3:0];
  // Kept as nets: release 1.2 registered these as the bonuses, and a change
  // made in metal alone starts from its wires.
  (* keep *) wire [2:0] halved_bonus_one = prior_bonus[3] ? 3'd0 : prior_bonus[2:0];
  (* keep *) wire [2:0] halved_bonus_zero = prior_bonus[3] ? 3'd0 - prior_bonus[2:0] : 3'd0;

  // lambda >>> 2 lies in -4 to 3 and needs no clamp
  wire signed [2:0] quartered_prior = prior[4:2];
  wire        [2:0] quartered_bonus_one = quartered_prior[2] ? 3'd0 : {1'b0, quartered_prior[1:0]};
  wire        [2:0] quartered_bonus_zero = quartered_prior[2] ? 3'd0 - quartered_prior : 3'd0;

  wire        [2:0] bonus_one = prior_weight ? quartered_bonus_one : halved_bonus_one;
  wire        [2:0] bonus_zero = prior_weight ? quartered_bonus_zero : halved_bonus_zero;

  reg [79:0] error_1;     // u per pattern
  reg [63:0] sigma_1;
  reg [2:0]  bonus_one_1;
  reg [2:0]  bonus_zero_1;

  wire [79:0] error;
  wire [63:0] sigma;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_error
      assign bank[24 * p +: 24] = bank_select[p / 2] ? bank_1[24 * p +: 24] : bank_0[24 * p +: 24];
      wire signed [7:0] mu = bank[24 * p +: 8];
      wire signed [5:0] c1 = bank[24 * p + 8 +: 6];
      wire signed [5:0] c2 = bank[24 * p + 14 +: 6];

      // z = y0 - mu - (v >>> 5) = -((v + 32 * (mu - y0)) >>> 5), one sum
      wire signed [15:0] sample_wide = {{8{y0[7]}}, y0};
      wire signed [15:0] mean_wide = {{8{mu[7]}}, mu};

      // The low five bits of the sum only carry into the kept ones.
      // verilator lint_off UNUSEDSIGNAL
      wire signed [15:0] total = c1 * y1 + c2 * y2 + 16'sd32 * (mean_wide - sample_wide);
      // verilator lint_on UNUSEDSIGNAL

      wire signed [10:0] negated_error = total[15:5];
      wire        [10:0] magnitude = negated_error[10] ? 11'd0 - negated_error : negated_error;

      assign error[5 * p +: 5] = (magnitude > 11'd31) ? 5'd31 : magnitude[4:0];
      assign sigma[4 * p +: 4] = bank[24 * p + 20 +: 4];
    end
  endgenerate

  always @(posedge gated_clk) begin
    error_1 <= error;
    sigma_1 <= sigma;
    bonus_one_1 <= bonus_one;
    bonus_zero_1 <= bonus_zero;
  end

  // STAGE 2: WEIGHTED SQUARE
  reg [47:0] distance_2;  // d per pattern
  reg [2:0]  bonus_one_2;
  reg [2:0]  bonus_zero_2;

  wire [47:0] distance;

  generate
    for (p = 0; p < 16; p = p + 1) begin : g_distance
      wire [4:0]  u = error_1[5 * p +: 5];
      wire [9:0]  square = u * u;
      wire [13:0] weighted = square * sigma_1[4 * p +: 4];

      // d = min(q >> 6, 7)
      assign distance[3 * p +: 3] = (weighted >= 14'd448) ? 3'd7 : weighted[8:6];
    end
  endgenerate

  always @(posedge gated_clk) begin
    distance_2 <= distance;
    bonus_one_2 <= bonus_one_1;
    bonus_zero_2 <= bonus_zero_1;
  end

  // STAGE 3: BRANCH METRIC
  reg [63:0] gamma_3;

  wire [63:0] metric;

  generate
    for (p = 0; p < 16; p = p + 1) begin : g_metric
      wire [2:0] bonus = (p >= 8) ? bonus_one_2 : bonus_zero_2;

      assign metric[4 * p +: 4] = {1'b0, bonus} + 4'd7 - {1'b0, distance_2[3 * p +: 3]};
    end
  endgenerate

  always @(posedge gated_clk)
    gamma_3 <= metric;

  assign gamma = gamma_3;

endmodule
