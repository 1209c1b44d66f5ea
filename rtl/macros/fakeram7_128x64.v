// Behavioural model of the 128-word by 64-bit single-port SRAM macro, for simulation only.
module fakeram7_128x64 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [6:0]     addr_in,
  input  wire [63:0]    wd_in,
  output reg  [63:0]    rd_out
);

  reg [63:0] memory [0:127];
  integer word;

  // An enabled cycle either writes or reads. The output holds while the
  // macro is disabled and is undefined after a write, so a result that
  // depends on it shows up as unknown in a four-state simulation. An unknown
  // enable or address on a possible write spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
