// Word register and step register of the forward lane, in natural step order.
module banjul_forward_feed (
  input  wire        clk,
  input  wire        advance,
  input  wire        scan_en,
  input  wire [63:0] read_word,
  input  wire        load_current,
  input  wire [1:0]  step_slot,
  output reg  [7:0]  sample,
  output reg  [7:0]  sample_1,
  output reg  [7:0]  sample_2,
  output reg  [4:0]  prior,
  output reg  [7:0]  bank,                          // eight copies of one bank select
  output reg         first
);

  // CLOCK GATES
  wire word_clk;
  wire step_clk;

  banjul_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (advance & load_current),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  banjul_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // WORD REGISTERS
  reg [63:0] current_word;
  reg [16:0] previous;                               // {first, sample} of slot 3, sample of slot 2

  always @(posedge word_clk) begin
    current_word <= read_word;
    previous <= {current_word[61], current_word[55:48], current_word[39:32]};
  end

  // STEP SELECTION
  wire [7:0] next_sample;
  wire [7:0] next_sample_1;
  wire [7:0] next_sample_2;
  wire [4:0] next_prior;
  wire       next_bank;
  wire       next_first;
  // verilator lint_off UNUSEDSIGNAL
  wire       next_empty;                             // the forward lane restarts on first steps only
  // verilator lint_on UNUSEDSIGNAL

  banjul_step_select u_select (
    .word           (current_word),
    .step_slot      (step_slot),
    .older_sample_1 (previous[15:8]),
    .older_sample_2 (previous[7:0]),
    .older_first    (previous[16]),
    .sample         (next_sample),
    .sample_1       (next_sample_1),
    .sample_2       (next_sample_2),
    .prior          (next_prior),
    .bank           (next_bank),
    .first          (next_first),
    .empty          (next_empty)
  );

  // STEP REGISTER
  always @(posedge step_clk) begin
    sample <= next_sample;
    sample_1 <= next_sample_1;
    sample_2 <= next_sample_2;
    prior <= next_prior;
    bank <= {8{next_bank}};
    first <= next_first;
  end

endmodule
