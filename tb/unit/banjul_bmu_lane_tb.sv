// Self-checking bench of the BMU lane against model vectors, with stalls.
`timescale 1ns / 1ps

module banjul_bmu_lane_tb;

  localparam integer WIDTH = 864;
  localparam integer MAX_VECTORS = 20000;

  // DUT
  logic         clk;
  logic         advance;
  logic         scan_en;
  logic [7:0]   sample;
  logic [7:0]   sample_1;
  logic [7:0]   sample_2;
  logic [4:0]   prior;
  logic [7:0]   bank_select;                       // the feed's eight copies of one select
  logic [383:0] bank_0;
  logic [383:0] bank_1;
  logic         weight_0;
  logic         weight_1;
  wire  [63:0]  gamma;

  banjul_bmu_lane dut (
    .clk         (clk),
    .advance     (advance),
    .scan_en     (scan_en),
    .sample      (sample),
    .sample_1    (sample_1),
    .sample_2    (sample_2),
    .prior       (prior),
    .bank_select (bank_select),
    .bank_0      (bank_0),
    .bank_1      (bank_1),
    .weight_0    (weight_0),
    .weight_1    (weight_1),
    .gamma       (gamma)
  );

  initial clk = 1'b0;

  always #1 clk = ~clk;

  // VECTORS
  // a count, then one line a vector, from bit 0: gamma, y0, y1, y2, prior,
  // bank select, bank 0, bank 1, weight 0, weight 1
  logic [WIDTH-1:0] vectors [0:MAX_VECTORS];
  string            path;
  int               count;

  function automatic logic [383:0] random_bank();
    logic [383:0] value;
    for (int j = 0; j < 12; j++)
      value[32 * j +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_vector(input logic [WIDTH-1:64] vector);
    sample = vector[71:64];
    sample_1 = vector[79:72];
    sample_2 = vector[87:80];
    prior = vector[92:88];
    bank_select = {8{vector[93]}};
    bank_0 = vector[477:94];
    bank_1 = vector[861:478];
    weight_0 = vector[862];
    weight_1 = vector[863];
  endtask

  task automatic drive_random();
    sample = 8'($urandom);
    sample_1 = 8'($urandom);
    sample_2 = 8'($urandom);
    prior = 5'($urandom);
    bank_select = {8{1'($urandom)}};
    bank_0 = random_bank();
    bank_1 = random_bank();
    weight_0 = 1'($urandom);
    weight_1 = 1'($urandom);
  endtask

  // PIPELINE REFERENCE
  // vector index in each stage, 0 for none
  int pipe [0:2] = '{0, 0, 0};
  int next = 1;
  int checked = 0;
  int last_checked = 0;
  int errors = 0;
  int stalls = 0;

  task automatic check_output(input int index, input logic [63:0] expected);
    if (gamma !== expected) begin
      errors++;
      if (errors <= 10)
        $display("vector %0d: gamma %h, expected %h", index, gamma, expected);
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
      if (pipe[2] != 0) begin
        check_output(pipe[2], vectors[pipe[2]][63:0]);
        if (pipe[2] != last_checked)
          checked++;
        last_checked = pipe[2];
      end

      advance = ($urandom_range(3) != 0);
      if (advance) begin
        if (next <= count)
          drive_vector(vectors[next][WIDTH-1:64]);
        else
          drive_random();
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
    drive_vector(vectors[1][WIDTH-1:64]);
    repeat (3) @(negedge clk);
    check_output(1, vectors[1][63:0]);
    scan_en = 1'b0;
    drive_random();
    repeat (3) @(negedge clk);
    check_output(1, vectors[1][63:0]);

    $display("BMU: %0d vectors checked, %0d stalled cycles, %0d errors", checked, stalls, errors);
    if (checked != count || stalls == 0)
      $fatal(1, "incomplete run");
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
