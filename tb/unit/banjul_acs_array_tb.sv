// Self-checking bench of the ACS array against integer metrics.
`timescale 1ns / 1ps

module banjul_acs_array_tb;

  parameter BACKWARD = 0;
  parameter STEPS = 200000;

  // DUT
  logic         clk;
  logic         advance;
  logic         scan_en;
  logic         restart;
  logic         load;
  logic [255:0] load_metrics;
  logic [63:0]  gamma;
  wire  [255:0] current;
  wire  [255:0] entering;
  wire  [255:0] metrics;

  banjul_acs_array #(.BACKWARD(BACKWARD)) dut (
    .clk          (clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .restart      (restart),
    .load         (load),
    .load_metrics (load_metrics),
    .gamma        (gamma),
    .current      (current),
    .entering     (entering),
    .metrics      (metrics)
  );

  initial clk = 1'b0;

  always #1 clk = ~clk;

  // TRELLIS RULES
  // A branch leaves state s on bit a; returns the target state, or -1 if pruned.
  function automatic int branch_target(input int s, input int a);
    int isi;
    int run;
    int w;
    isi = s % 8;
    run = s / 8;
    w = a ^ (isi & 1);
    if (w == 1)
      return 4 * a + isi / 2;
    if (run == 3)
      return -1;
    return 8 * (run + 1) + 4 * a + isi / 2;
  endfunction

  function automatic int branch_pattern(input int s, input int a);
    return 8 * a + s % 8;
  endfunction

  // REFERENCE STEP
  // Integer metrics, true maximum; the DUT must match them modulo 256.
  typedef int vector_t [32];

  function automatic vector_t reference_step(input vector_t start, input logic [63:0] branch_metrics);
    vector_t result;
    bit      seen [32];
    int      t;
    int      candidate;
    for (int s = 0; s < 32; s++)
      seen[s] = 0;
    for (int s = 0; s < 32; s++) begin
      for (int a = 0; a < 2; a++) begin
        t = branch_target(s, a);
        if (t >= 0) begin
          if (BACKWARD == 0) begin
            candidate = start[s] + int'(branch_metrics[4 * branch_pattern(s, a) +: 4]);
            if (!seen[t] || candidate > result[t])
              result[t] = candidate;
            seen[t] = 1;
          end else begin
            candidate = start[t] + int'(branch_metrics[4 * branch_pattern(s, a) +: 4]);
            if (!seen[s] || candidate > result[s])
              result[s] = candidate;
            seen[s] = 1;
          end
        end
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] pack(input vector_t v);
    logic [255:0] packed_vector;
    for (int s = 0; s < 32; s++)
      packed_vector[8 * s +: 8] = v[s][7:0];
    return packed_vector;
  endfunction

  function automatic int spread(input vector_t v);
    int low;
    int high;
    low = v[0];
    high = v[0];
    for (int s = 1; s < 32; s++) begin
      if (v[s] < low)
        low = v[s];
      if (v[s] > high)
        high = v[s];
    end
    return high - low;
  endfunction

  // STIMULUS
  // Modes 1 to 4 push the spread towards its bound with extreme gammas.
  function automatic logic [63:0] random_gamma(input int mode, input logic [15:0] mask);
    logic [63:0] value;
    for (int p = 0; p < 16; p++) begin
      case (mode)
        0: value[4 * p +: 4] = 4'($urandom_range(14));
        1: value[4 * p +: 4] = ($urandom_range(1) == 1) ? 4'd14 : 4'd0;
        2: value[4 * p +: 4] = (p < 8) ? 4'd14 : 4'd0;
        3: value[4 * p +: 4] = ((p / 8) == (p % 2)) ? 4'd14 : 4'd0;
        default: value[4 * p +: 4] = mask[p] ? 4'd14 : 4'd0;
      endcase
    end
    return value;
  endfunction

  // MODEL VECTORS
  // a count, then one line a vector, from bit 0: gamma, entering vector,
  // forward result, backward result
  localparam integer MAX_VECTORS = 20000;

  logic [831:0] vectors [0:MAX_VECTORS];
  string        path;
  int           count;
  int           vector_errors = 0;

  vector_t     model;
  vector_t     shadow;
  vector_t     start;
  vector_t     zero;
  logic [255:0] expected_current;
  logic [255:0] expected_entering;
  int          errors = 0;
  int          advances = 0;
  int          restarts = 0;
  int          loads = 0;
  int          wraps = 0;
  int          max_spread = 0;
  int          mode = 0;
  logic [15:0] mask = '0;
  bit          synced = 0;
  bit          shadow_restart;
  logic [63:0] shadow_gamma;

  initial begin
    for (int s = 0; s < 32; s++) begin
      zero[s] = 0;
      shadow[s] = 0;
      model[s] = 0;
    end
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=FILE");
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_VECTORS)
      $fatal(1, "vector count %0d out of range", count);

    scan_en = 1'b0;
    advance = 1'b0;
    restart = 1'b0;
    load = 1'b0;
    load_metrics = '0;
    gamma = '0;

    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);

      // outputs of the previous edge
      if (synced && metrics !== pack(model)) begin
        errors++;
        if (errors <= 10)
          $display("step %0d: metrics %h, expected %h", step, metrics, pack(model));
      end

      // new inputs
      if (step % 2000 == 0) begin
        mode = $urandom_range(4);
        mask = 16'($urandom);
      end
      advance = (step == 0) || ($urandom_range(9) != 0);
      restart = (step == 0) || ($urandom_range(199) == 0);
      load = ($urandom_range(149) == 0);
      gamma = random_gamma(mode, mask);
      shadow_restart = ($urandom_range(99) == 0);
      shadow_gamma = random_gamma(mode, mask);
      shadow = shadow_restart ? zero : reference_step(shadow, shadow_gamma);
      load_metrics = pack(shadow);

      // combinational outputs
      #0.2;
      expected_current = load ? load_metrics : pack(model);
      expected_entering = restart ? 256'd0 : expected_current;
      if (synced && (current !== expected_current || entering !== expected_entering)) begin
        errors++;
        if (errors <= 10)
          $display("step %0d: current or entering wrong", step);
      end

      // reference register
      if (advance) begin
        start = restart ? zero : (load ? shadow : model);
        model = reference_step(start, gamma);
        synced = synced || restart;
        advances++;
        restarts += int'(restart);
        loads += int'(load && !restart);
        for (int s = 0; s < 32; s++)
          if ((model[s] >> 8) != (start[s] >> 8))
            wraps++;
        if (spread(model) > max_spread)
          max_spread = spread(model);
      end
    end

    // vectors from the model's own trellis tables, loaded as entering vectors
    @(negedge clk);
    restart = 1'b0;
    load = 1'b1;
    advance = 1'b1;
    for (int n = 1; n <= count; n++) begin
      gamma = vectors[n][63:0];
      load_metrics = vectors[n][319:64];
      @(negedge clk);
      if (metrics !== (BACKWARD ? vectors[n][831:576] : vectors[n][575:320])) begin
        vector_errors++;
        if (vector_errors <= 10)
          $display("vector %0d: metrics %h", n, metrics);
      end
    end
    errors += vector_errors;

    $display("BACKWARD=%0d: %0d model vectors, %0d errors", BACKWARD, count, vector_errors);
    $display("BACKWARD=%0d: %0d advances, %0d restarts, %0d loads, %0d wraps, largest spread %0d, %0d errors",
             BACKWARD, advances, restarts, loads, wraps, max_spread, errors);
    if (restarts == 0 || loads == 0 || wraps == 0 || max_spread < (BACKWARD ? 48 : 112))
      $fatal(1, "stimulus too weak");
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
