// Self-checking bench of the LLR combiner against model vectors, with stalls.
`timescale 1ns / 1ps

module banjul_llr_combiner_tb;

  localparam integer WIDTH = 592;
  localparam integer MAX_VECTORS = 20000;

  // DUT
  logic         clk;
  logic         advance;
  logic         scan_en;
  logic [255:0] alpha;
  logic [255:0] beta;
  logic [63:0]  gamma;
  logic [4:0]   scale;
  wire  [5:0]   llr;

  banjul_llr_combiner dut (
    .clk     (clk),
    .advance (advance),
    .scan_en (scan_en),
    .alpha   (alpha),
    .beta    (beta),
    .gamma   (gamma),
    .scale   (scale),
    .llr     (llr)
  );

  initial clk = 1'b0;

  always #1 clk = ~clk;

  // VECTORS
  // a count, then one line a vector, from bit 0: LLR (8 bits), K (8 bits),
  // gamma, beta, alpha
  logic [WIDTH-1:0] vectors [0:MAX_VECTORS];
  string            path;
  int               count;

  function automatic logic [255:0] random_vector();
    logic [255:0] value;
    for (int j = 0; j < 8; j++)
      value[32 * j +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_vector(input logic [WIDTH-1:8] vector);
    if (vector[15:13] != 3'd0)
      $fatal(1, "vector with K above five bits");
    scale = vector[12:8];
    gamma = vector[79:16];
    beta = vector[335:80];
    alpha = vector[591:336];
  endtask

  task automatic drive_random();
    scale = 5'($urandom);
    gamma = {$urandom, $urandom};
    beta = random_vector();
    alpha = random_vector();
  endtask

  // PIPELINE REFERENCE
  // vector index in each stage, 0 for none
  int pipe [0:3] = '{0, 0, 0, 0};
  int next = 1;
  int checked = 0;
  int last_checked = 0;
  int errors = 0;
  int stalls = 0;
  int saturated = 0;

  task automatic check_output(input int index, input logic [7:0] expected);
    if (expected[7:6] != {2{expected[5]}})
      $fatal(1, "vector %0d: LLR field is no 6-bit value", index);
    if (llr !== expected[5:0]) begin
      errors++;
      if (errors <= 10)
        $display("vector %0d: llr %0d, expected %0d", index, $signed(llr), $signed(expected[5:0]));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=FILE");
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_VECTORS)
      $fatal(1, "vector count %0d out of range", count);

    advance = 1'b0;
    scan_en = 1'b0;
    drive_random();

    // Stalled cycles carry random inputs, which must not be taken.
    while (last_checked < count) begin
      @(negedge clk);
      if (pipe[3] != 0) begin
        check_output(pipe[3], vectors[pipe[3]][7:0]);
        if (pipe[3] != last_checked) begin
          checked++;
          saturated += int'(llr == 6'd31 || llr == 6'h21);
        end
        last_checked = pipe[3];
      end

      advance = ($urandom_range(3) != 0);
      if (advance) begin
        if (next <= count)
          drive_vector(vectors[next][WIDTH-1:8]);
        else
          drive_random();
        pipe[3] = pipe[2];
        pipe[2] = pipe[1];
        pipe[1] = pipe[0];
        pipe[0] = (next <= count) ? next : 0;
        next++;
      end else begin
        drive_random();
        stalls++;
      end
    end

    // TEST ENABLE
    // The test enable alone opens the clock gate.
    @(negedge clk);
    advance = 1'b0;
    scan_en = 1'b1;
    drive_vector(vectors[1][WIDTH-1:8]);
    repeat (4) @(negedge clk);
    check_output(1, vectors[1][7:0]);
    scan_en = 1'b0;
    drive_random();
    repeat (4) @(negedge clk);
    check_output(1, vectors[1][7:0]);

    $display("combiner: %0d vectors checked, %0d saturated, %0d stalled cycles, %0d errors",
             checked, saturated, stalls, errors);
    if (checked != count || stalls == 0 || saturated == 0)
      $fatal(1, "incomplete run");
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
