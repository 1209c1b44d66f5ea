// Add-compare-select array of the 32-state product trellis, one step a cycle.
module banjul_acs_array #(
  parameter BACKWARD = 0
) (
  input  wire         clk,
  input  wire         advance,
  input  wire         scan_en,
  input  wire         restart,
  input  wire         load,
  input  wire [255:0] load_metrics,
  input  wire [63:0]  gamma,
  output wire [255:0] current,
  output wire [255:0] entering,
  output wire [255:0] metrics
);

  // CLOCK GATE
  wire gated_clk;

  banjul_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sign bit of the 8-bit difference, from its borrow into bit 7
  function modulo_ge;
    input [7:0] left;
    input [7:0] right;
    modulo_ge = ~(left[7] ^ right[7] ^ (left[6:0] < right[6:0]));
  endfunction

  // ENTERING VECTOR
  reg  [255:0] state_metrics;
  wire [255:0] next_metrics;

  assign current = load ? load_metrics : state_metrics;
  assign entering = restart ? 256'd0 : current;
  assign metrics = state_metrics;

  // TRELLIS
  genvar state;
  generate
    if (BACKWARD == 0) begin : g_forward
      for (state = 0; state < 32; state = state + 1) begin : g_state
        localparam integer NEXT_ISI = state % 8;
        localparam integer NEXT_RUN = state / 8;
        localparam integer BIT = NEXT_ISI / 4;

        if (NEXT_RUN == 0) begin : g_merge
          // four predecessors, one per run length, all on one pattern
          localparam integer ISI = 2 * (NEXT_ISI % 4) + (1 - BIT);
          localparam integer PATTERN = 8 * BIT + ISI;
          wire [7:0] best;

          banjul_modulo_max4 u_max (
            .in_0 (entering[8 * (ISI + 0)  +: 8]),
            .in_1 (entering[8 * (ISI + 8)  +: 8]),
            .in_2 (entering[8 * (ISI + 16) +: 8]),
            .in_3 (entering[8 * (ISI + 24) +: 8]),
            .max  (best)
          );

          assign next_metrics[8 * state +: 8] = best + {4'd0, gamma[4 * PATTERN +: 4]};
        end else begin : g_extend
          // single predecessor one run length shorter
          localparam integer ISI = 2 * (NEXT_ISI % 4) + BIT;
          localparam integer PATTERN = 8 * BIT + ISI;
          localparam integer SOURCE = 8 * (NEXT_RUN - 1) + ISI;

          assign next_metrics[8 * state +: 8] = entering[8 * SOURCE +: 8] + {4'd0, gamma[4 * PATTERN +: 4]};
        end
      end
    end else begin : g_backward
      for (state = 0; state < 32; state = state + 1) begin : g_state
        localparam integer ISI = state % 8;
        localparam integer RUN = state / 8;
        localparam integer OLDEST = ISI % 2;

        // branch on a[k] = not a[k-3] resets the run
        localparam integer RESET_BIT = 1 - OLDEST;
        localparam integer RESET_PATTERN = 8 * RESET_BIT + ISI;
        localparam integer RESET_TARGET = 4 * RESET_BIT + ISI / 2;

        wire [7:0] reset_sum = entering[8 * RESET_TARGET +: 8] + {4'd0, gamma[4 * RESET_PATTERN +: 4]};

        if (RUN == 3) begin : g_single
          assign next_metrics[8 * state +: 8] = reset_sum;
        end else begin : g_pair
          // branch on a[k] = a[k-3] extends the run
          localparam integer EXTEND_BIT = OLDEST;
          localparam integer EXTEND_PATTERN = 8 * EXTEND_BIT + ISI;
          localparam integer EXTEND_TARGET = 8 * (RUN + 1) + 4 * EXTEND_BIT + ISI / 2;

          wire [3:0] reset_gamma = gamma[4 * RESET_PATTERN +: 4];
          wire [3:0] extend_gamma = gamma[4 * EXTEND_PATTERN +: 4];
          wire [7:0] reset_metric = entering[8 * RESET_TARGET +: 8];
          wire [7:0] extend_metric = entering[8 * EXTEND_TARGET +: 8];
          wire [7:0] extend_sum = extend_metric + {4'd0, extend_gamma};

          // Compare the two sums without waiting for them: the gamma
          // difference comes from the input register, off the loop.
          wire [4:0] gamma_diff = {1'b0, reset_gamma} - {1'b0, extend_gamma};
          wire       reset_wins = modulo_ge(reset_metric + {{3{gamma_diff[4]}}, gamma_diff}, extend_metric);

          assign next_metrics[8 * state +: 8] = reset_wins ? reset_sum : extend_sum;
        end
      end
    end
  endgenerate

  // STATE REGISTER
  always @(posedge gated_clk)
    state_metrics <= next_metrics;

endmodule
