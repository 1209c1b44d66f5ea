// Word registers and step register of a reverse lane (acquisition or backward).
module banjul_reverse_feed (
  input  wire        clk,
  input  wire        advance,
  input  wire        scan_en,
  input  wire [63:0] read_word,
  input  wire [63:0] packed_word,
  input  wire        load_next,
  input  wire        take_packed,
  input  wire        load_current,
  input  wire        load_keep,
  input  wire        use_keep,
  input  wire [1:0]  step_slot,
  output reg  [7:0]  sample,
  output reg  [7:0]  sample_1,
  output reg  [7:0]  sample_2,
  output reg  [4:0]  prior,
  output reg  [7:0]  bank,                          // eight copies of one bank select
  output reg         first,
  output reg         empty
);

  // CLOCK GATES
  wire next_clk;
  wire current_clk;
  wire keep_clk;
  wire step_clk;

  banjul_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (advance & (load_next | take_packed)),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  banjul_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (advance & load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  banjul_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (advance & load_keep),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  banjul_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // WORD REGISTERS
  // The next word is the one below the current word. At the last word of a
  // window its predecessors come from the first word of the window before.
  // That word enters the lane ahead of its own window, so it passes a holding
  // register for one slot before it is kept for the next.
  reg  [63:0] next_word;
  reg  [63:0] current_word;
  reg  [16:0] held;                                  // {first, sample} of slot 3, sample of slot 2
  reg  [16:0] kept;

  wire [16:0] next_older = {next_word[61], next_word[55:48], next_word[39:32]};
  wire [16:0] older = use_keep ? kept : next_older;

  always @(posedge next_clk)
    next_word <= take_packed ? packed_word : read_word;

  always @(posedge current_clk)
    current_word <= next_word;

  always @(posedge keep_clk) begin
    held <= next_older;
    kept <= held;
  end

  // STEP SELECTION
  wire [7:0] next_sample;
  wire [7:0] next_sample_1;
  wire [7:0] next_sample_2;
  wire [4:0] next_prior;
  wire       next_bank;
  wire       next_first;
  wire       next_empty;

  banjul_step_select u_select (
    .word           (current_word),
    .step_slot      (step_slot),
    .older_sample_1 (older[15:8]),
    .older_sample_2 (older[7:0]),
    .older_first    (older[16]),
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
    empty <= next_empty;
  end

endmodule
