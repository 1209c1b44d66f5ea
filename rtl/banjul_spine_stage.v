// One free-running register stage of the spine.
module banjul_spine_stage #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  always @(posedge clk)
    q <= d;

endmodule
