// Detector tile: sample writer, forward, acquisition and backward lanes, LLR combiner and reorder buffer.
module banjul_tile (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,                      // used once the chains are stitched
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out,

  input  wire         in_advance,
  input  wire [7:0]   in_sample,
  input  wire [4:0]   in_prior,
  input  wire [1:0]   in_tag,
  input  wire         in_bank,
  input  wire         in_param_valid,
  input  wire         in_param_bank,
  input  wire [2:0]   in_param_addr,
  input  wire [63:0]  in_param_data,

  output reg  [5:0]   out_llr,
  output reg          out_llr_valid,

  output wire         alpha_wr_en,
  output wire [1:0]   alpha_wr_buffer,
  output wire [5:0]   alpha_wr_addr,
  output reg  [255:0] alpha_wr_data,
  output wire         alpha_rd_en,
  output wire [1:0]   alpha_rd_buffer,
  output wire [5:0]   alpha_rd_addr,
  input  wire [255:0] alpha_rd_data,

  output wire         sample_en,
  output wire         sample_we,
  output wire [6:0]   sample_addr,
  output wire [63:0]  sample_wr_data,
  input  wire [63:0]  sample_rd_data
);

  assign scan_out = 8'd0;

  // INPUT PORT REGISTERS
  reg        advance;
  reg [15:0] step;                                   // {bank, tag, prior, sample}
  reg        param_valid;
  reg        param_bank;
  reg [2:0]  param_addr;
  reg [63:0] param_data;

  always @(posedge clk)
    if (!rst_n) begin
      advance <= 1'b0;
      param_valid <= 1'b0;
    end else begin
      advance <= in_advance;
      param_valid <= in_param_valid;
    end

  always @(posedge clk) begin
    step <= {in_bank, in_tag, in_prior, in_sample};
    param_bank <= in_param_bank;
    param_addr <= in_param_addr;
    param_data <= in_param_data;
  end

  // CLOCK GATES
  wire read_clk;
  wire write_clk;
  wire pipe_clk;

  banjul_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  banjul_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  banjul_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // MEMORY READ PORT REGISTERS
  // Read data is valid for one advance only, so it is taken on advancing edges.
  reg [255:0] alpha_read;
  reg [63:0]  sample_read;

  always @(posedge read_clk) begin
    alpha_read <= alpha_rd_data;
    sample_read <= sample_rd_data;
  end

  // WINDOW CONTROL
  wire [1:0] write_slot;
  wire [1:0] forward_slot;
  wire [1:0] reverse_slot;
  wire       window_first;
  wire       window_last_word;
  wire       forward_load;
  wire       reverse_load_current;
  wire       reverse_load_keep;
  wire       acquisition_load_next;
  wire       acquisition_take_packed;
  wire       backward_load_next;
  wire       live;
  wire [5:0] reorder_addr;

  banjul_window_control u_control (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .advance                 (advance),
    .write_slot              (write_slot),
    .sample_en               (sample_en),
    .sample_we               (sample_we),
    .sample_addr             (sample_addr),
    .alpha_wr_en             (alpha_wr_en),
    .alpha_wr_buffer         (alpha_wr_buffer),
    .alpha_wr_addr           (alpha_wr_addr),
    .alpha_rd_en             (alpha_rd_en),
    .alpha_rd_buffer         (alpha_rd_buffer),
    .alpha_rd_addr           (alpha_rd_addr),
    .forward_slot            (forward_slot),
    .reverse_slot            (reverse_slot),
    .window_first            (window_first),
    .window_last_word        (window_last_word),
    .forward_load            (forward_load),
    .reverse_load_current    (reverse_load_current),
    .reverse_load_keep       (reverse_load_keep),
    .acquisition_load_next   (acquisition_load_next),
    .acquisition_take_packed (acquisition_take_packed),
    .backward_load_next      (backward_load_next),
    .live                    (live),
    .reorder_addr            (reorder_addr)
  );

  // SAMPLE WRITER
  banjul_sample_writer u_writer (
    .clk         (clk),
    .advance     (advance),
    .scan_en     (scan_en),
    .write_slot  (write_slot),
    .step        (step),
    .packed_word (sample_wr_data)
  );

  // PARAMETER BANKS
  wire [383:0] set_0;
  wire [383:0] set_1;
  wire [4:0]   scale_0;
  wire [4:0]   scale_1;
  wire         weight_0;
  wire         weight_1;

  banjul_param_banks u_banks (
    .clk         (clk),
    .scan_en     (scan_en),
    .param_valid (param_valid),
    .param_bank  (param_bank),
    .param_addr  (param_addr),
    .param_data  (param_data),
    .set_0       (set_0),
    .set_1       (set_1),
    .scale_0     (scale_0),
    .scale_1     (scale_1),
    .weight_0    (weight_0),
    .weight_1    (weight_1)
  );

  // FORWARD LANE
  wire [7:0]   forward_sample;
  wire [7:0]   forward_sample_1;
  wire [7:0]   forward_sample_2;
  wire [4:0]   forward_prior;
  wire [7:0]   forward_bank;
  wire         forward_first;
  wire [63:0]  forward_gamma;
  wire [255:0] forward_entering;

  banjul_forward_feed u_forward_feed (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .read_word    (sample_read),
    .load_current (forward_load),
    .step_slot    (forward_slot),
    .sample       (forward_sample),
    .sample_1     (forward_sample_1),
    .sample_2     (forward_sample_2),
    .prior        (forward_prior),
    .bank         (forward_bank),
    .first        (forward_first)
  );

  banjul_bmu_lane u_forward_bmu (
    .clk         (clk),
    .advance     (advance),
    .scan_en     (scan_en),
    .sample      (forward_sample),
    .sample_1    (forward_sample_1),
    .sample_2    (forward_sample_2),
    .prior       (forward_prior),
    .bank_select (forward_bank),
    .bank_0      (set_0),
    .bank_1      (set_1),
    .weight_0    (weight_0),
    .weight_1    (weight_1),
    .gamma       (forward_gamma)
  );

  // ACQUISITION LANE
  wire [7:0]   acquisition_sample;
  wire [7:0]   acquisition_sample_1;
  wire [7:0]   acquisition_sample_2;
  wire [4:0]   acquisition_prior;
  wire [7:0]   acquisition_bank;
  wire         acquisition_first;
  wire         acquisition_empty;
  wire [63:0]  acquisition_gamma;
  wire [255:0] acquisition_metrics;

  banjul_reverse_feed u_acquisition_feed (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .read_word    (sample_read),
    .packed_word  (sample_wr_data),
    .load_next    (acquisition_load_next),
    .take_packed  (acquisition_take_packed),
    .load_current (reverse_load_current),
    .load_keep    (reverse_load_keep),
    .use_keep     (window_last_word),
    .step_slot    (reverse_slot),
    .sample       (acquisition_sample),
    .sample_1     (acquisition_sample_1),
    .sample_2     (acquisition_sample_2),
    .prior        (acquisition_prior),
    .bank         (acquisition_bank),
    .first        (acquisition_first),
    .empty        (acquisition_empty)
  );

  banjul_bmu_lane u_acquisition_bmu (
    .clk         (clk),
    .advance     (advance),
    .scan_en     (scan_en),
    .sample      (acquisition_sample),
    .sample_1    (acquisition_sample_1),
    .sample_2    (acquisition_sample_2),
    .prior       (acquisition_prior),
    .bank_select (acquisition_bank),
    .bank_0      (set_0),
    .bank_1      (set_1),
    .weight_0    (weight_0),
    .weight_1    (weight_1),
    .gamma       (acquisition_gamma)
  );

  // BACKWARD LANE
  wire [7:0]   backward_sample;
  wire [7:0]   backward_sample_1;
  wire [7:0]   backward_sample_2;
  wire [4:0]   backward_prior;
  wire [7:0]   backward_bank;
  wire         backward_first;
  wire         backward_empty;
  wire [63:0]  backward_gamma;
  wire [255:0] backward_entering;

  banjul_reverse_feed u_backward_feed (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .read_word    (sample_read),
    .packed_word  (sample_wr_data),
    .load_next    (backward_load_next),
    .take_packed  (1'b0),
    .load_current (reverse_load_current),
    .load_keep    (reverse_load_keep),
    .use_keep     (window_last_word),
    .step_slot    (reverse_slot),
    .sample       (backward_sample),
    .sample_1     (backward_sample_1),
    .sample_2     (backward_sample_2),
    .prior        (backward_prior),
    .bank         (backward_bank),
    .first        (backward_first),
    .empty        (backward_empty)
  );

  banjul_bmu_lane u_backward_bmu (
    .clk         (clk),
    .advance     (advance),
    .scan_en     (scan_en),
    .sample      (backward_sample),
    .sample_1    (backward_sample_1),
    .sample_2    (backward_sample_2),
    .prior       (backward_prior),
    .bank_select (backward_bank),
    .bank_0      (set_0),
    .bank_1      (set_1),
    .weight_0    (weight_0),
    .weight_1    (weight_1),
    .gamma       (backward_gamma)
  );

  // RESTART AND LOAD PIPELINES
  // Stage 0 is loaded with the step registers and stage 3 drives the arrays,
  // matching the branch metric latency. A reverse lane restarts the step
  // after one that is a first or empty step, which is the step register's
  // previous contents. At a window's first step the acquisition restarts, and
  // the backward array loads the acquisition's result and restarts only if
  // the step after the window, the acquisition's last, was first or empty.
  reg [3:1] forward_restart;
  reg [3:0] acquisition_restart;
  reg [3:0] backward_restart;
  reg [3:0] backward_load;
  reg [2:1] backward_bank_delay;
  reg       backward_live;
  reg [7:1] backward_valid;
  reg [4:0] scale;

  wire acquisition_edge = acquisition_first | acquisition_empty;
  wire backward_edge = backward_first | backward_empty;

  always @(posedge pipe_clk) begin
    forward_restart <= {forward_restart[2:1], forward_first};
    acquisition_restart <= {acquisition_restart[2:0], window_first | acquisition_edge};
    backward_restart <= {backward_restart[2:0], window_first ? acquisition_edge : backward_edge};
    backward_load <= {backward_load[2:0], window_first};
    backward_bank_delay <= {backward_bank_delay[1], backward_bank[0]};
    backward_live <= live;
    backward_valid <= {backward_valid[6:1], backward_live & ~backward_empty};
    scale <= backward_bank_delay[2] ? scale_1 : scale_0;
  end

  // RECURSIONS
  // verilator lint_off UNUSEDSIGNAL
  wire [255:0] acquisition_entering;
  wire [255:0] acquisition_current;
  wire [255:0] forward_current;
  wire [255:0] forward_metrics;
  wire [255:0] backward_current;
  wire [255:0] backward_metrics;
  // verilator lint_on UNUSEDSIGNAL

  banjul_acs_array #(.BACKWARD(0)) u_forward_acs (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .restart      (forward_restart[3]),
    .load         (1'b0),
    .load_metrics (256'd0),
    .gamma        (forward_gamma),
    .current      (forward_current),
    .entering     (forward_entering),
    .metrics      (forward_metrics)
  );

  banjul_acs_array #(.BACKWARD(1)) u_acquisition_acs (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .restart      (acquisition_restart[3]),
    .load         (1'b0),
    .load_metrics (256'd0),
    .gamma        (acquisition_gamma),
    .current      (acquisition_current),
    .entering     (acquisition_entering),
    .metrics      (acquisition_metrics)
  );

  banjul_acs_array #(.BACKWARD(1)) u_backward_acs (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .restart      (backward_restart[3]),
    .load         (backward_load[3]),
    .load_metrics (acquisition_metrics),
    .gamma        (backward_gamma),
    .current      (backward_current),
    .entering     (backward_entering),
    .metrics      (backward_metrics)
  );

  // ALPHA WRITE DATA
  always @(posedge write_clk)
    alpha_wr_data <= forward_entering;

  // LLR COMBINER
  // Beta is the backward vector after its restart, B[k] of the step in the
  // array, and alpha is the forward vector read back for the same step.
  wire [5:0] llr;

  banjul_llr_combiner u_combiner (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .alpha   (alpha_read),
    .beta    (backward_entering),
    .gamma   (backward_gamma),
    .scale   (scale),
    .llr     (llr)
  );

  // REORDER BUFFER
  wire [6:0] reorder_read;

  banjul_reorder_buffer u_reorder (
    .clk        (clk),
    .advance    (advance),
    .scan_en    (scan_en),
    .address    (reorder_addr),
    .write_data ({backward_valid[7], llr}),
    .read_data  (reorder_read)
  );

  // OUTPUT PORT REGISTERS
  // The valid bit is gated until the reorder buffer holds written entries,
  // so nothing unknown from the memories reaches it after reset.
  always @(posedge pipe_clk)
    out_llr <= reorder_read[5:0];

  always @(posedge clk)
    if (!rst_n)
      out_llr_valid <= 1'b0;
    else if (advance)
      out_llr_valid <= live & reorder_read[6];

endmodule
