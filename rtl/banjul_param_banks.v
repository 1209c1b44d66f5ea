// Two parameter banks, each a 384-bit head-zone set, an LLR scale and a prior weight.
module banjul_param_banks (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         param_valid,
  input  wire         param_bank,
  input  wire [2:0]   param_addr,
  input  wire [63:0]  param_data,
  output wire [383:0] set_0,
  output wire [383:0] set_1,
  output wire [4:0]   scale_0,
  output wire [4:0]   scale_1,
  output wire         weight_0,
  output wire         weight_1
);

  // BANK WORDS
  // Words 0 to 5 hold the set and word 6 the scale and weight; address 7 writes nothing.
  wire [767:0] sets;
  wire [9:0]   scales;
  wire [1:0]   weights;

  genvar bank;
  genvar index;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      for (index = 0; index < 7; index = index + 1) begin : g_word
        localparam integer WIDTH = (index == 6) ? 6 : 64;
        wire             word_clk;
        reg  [WIDTH-1:0] value;

        banjul_clock_gate u_gate (
          .clk         (clk),
          .enable      (param_valid & (param_bank == bank) & (param_addr == index)),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk)
          value <= param_data[WIDTH-1:0];

        if (index == 6) begin : g_scale
          assign scales[5 * bank +: 5] = value[4:0];
          assign weights[bank] = value[5];
        end else begin : g_set
          assign sets[384 * bank + 64 * index +: 64] = value;
        end
      end
    end
  endgenerate

  assign set_0 = sets[383:0];
  assign set_1 = sets[767:384];
  assign scale_0 = scales[4:0];
  assign scale_1 = scales[9:5];
  assign weight_0 = weights[0];
  assign weight_1 = weights[1];

endmodule
