// Reorder buffer of 64 LLR entries, each read and rewritten in the same advance.
module banjul_reorder_buffer (
  input  wire       clk,
  input  wire       advance,
  input  wire       scan_en,
  input  wire [5:0] address,
  input  wire [6:0] write_data,                     // {valid, llr}
  output wire [6:0] read_data
);

  // ENTRIES
  wire [447:0] entries;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_entry
      wire      entry_clk;
      reg [6:0] value;

      banjul_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & (address == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        value <= write_data;

      assign entries[7 * index +: 7] = value;
    end
  endgenerate

  // READ
  // The old contents leave before the edge that overwrites them.
  assign read_data = entries[7 * address +: 7];

endmodule
