// Packs four steps into a sample RAM word; the packing register drives the write data port.
module banjul_sample_writer (
  input  wire        clk,
  input  wire        advance,
  input  wire        scan_en,
  input  wire [1:0]  write_slot,
  input  wire [15:0] step,                          // {bank, tag, prior, sample}
  output wire [63:0] packed_word
);

  // SLOT REGISTERS
  // Slot 3 is loaded in the advance that issues the write, so the word is
  // complete in the port register for exactly one advance.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       slot_clk;
      reg [15:0] field;

      banjul_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & (write_slot == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk)
        field <= step;

      assign packed_word[16 * slot +: 16] = field;
    end
  endgenerate

endmodule
