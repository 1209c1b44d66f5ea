`timescale 1ns/1ps

module banjul_det_weight_tb;

  localparam int NUM_TILES = 8;
  localparam int DATA_WIDTH = 13 * NUM_TILES;
  localparam int LLR_WIDTH = 6 * NUM_TILES;
  localparam int SCAN_WIDTH = 8 * (NUM_TILES + 1);
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int RESET_CYCLES = 16;
  localparam int POWER_ON_CYCLES = 20;
  localparam int RESET_AFTER_DATA = 600;  // data beats taken before the reset that cuts the first phase
  localparam int CUT_DELAY = 5;           // cycles from the last beat taken to the fall of rst_n
  localparam int QUIET_CYCLES = 400;
  localparam int STALL_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 1000000;
  localparam int ERROR_LIMIT = 20;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // DUT
  logic                  rst_n;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;
  logic                  in_valid;
  wire                   in_ready;
  logic                  in_cfg;
  logic [5:0]            in_zone;
  logic [DATA_WIDTH-1:0] in_data;
  wire                   out_valid;
  logic                  out_ready;
  wire  [LLR_WIDTH-1:0]  out_llr;

  banjul_det dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_cfg    (in_cfg),
    .in_zone   (in_zone),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_llr   (out_llr)
  );

  // VECTORS
  logic [111:0] beats [0:BEAT_DEPTH-1];
  logic [51:0]  llrs [0:BEAT_DEPTH-1];
  int           beat_count;
  int           llr_count;

  string  test;
  string  phase_name;
  int     seed;
  bit     random_timing;
  int     errors;
  longint cycle = 0;
  longint last_progress = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  task automatic load_case(input string name);
    phase_name = name;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = '0;
      llrs[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%0s.beats.hex", name), beats);
    $readmemh($sformatf("tests/cases/%0s.llr.hex", name), llrs);
    beat_count = -1;
    llr_count = -1;
    for (int i = 0; i < BEAT_DEPTH && beat_count < 0; i++)
      if (beats[i][111] === 1'b1)
        beat_count = i;
    for (int i = 0; i < BEAT_DEPTH && llr_count < 0; i++)
      if (llrs[i][51] === 1'b1)
        llr_count = i;
    if (beat_count < 0 || llr_count < 0) begin
      $display("BENCH FAIL: case %0s is missing or has no end marker", name);
      $finish;
    end
    $display("case %0s: %0d beats, %0d LLR beats", name, beat_count, llr_count);
  endtask

  // SOURCE
  // A beat once offered stays on the port until it is taken.
  int beat_index;
  int data_taken;
  int beat_limit;     // the source stops once this many data beats are taken
  int gap_left;
  bit offering;

  always @(negedge clk) begin
    if (!offering && beat_index < beat_count && data_taken < beat_limit && rst_n === 1'b1) begin
      if (gap_left > 0)
        gap_left = gap_left - 1;
      else
        offering = 1'b1;
    end
    in_valid = offering;
    if (offering) begin
      in_cfg = beats[beat_index][110];
      in_zone = beats[beat_index][109:104];
      in_data = beats[beat_index][DATA_WIDTH-1:0];
    end else begin
      in_cfg = draw(2);
      in_zone = draw(64);
      for (int i = 0; i < DATA_WIDTH; i += 16)
        in_data[i +: 16] = draw(65536);
    end
    for (int i = 0; i < SCAN_WIDTH; i += 8)
      scan_in[i +: 8] = draw(256);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && offering && in_ready === 1'b1) begin
      if (!beats[beat_index][110])
        data_taken = data_taken + 1;
      beat_index = beat_index + 1;
      offering = 1'b0;
      last_progress = cycle;
      if (random_timing)
        gap_left = draw(8) == 0 ? draw(40) : 0;
    end
  end

  // SINK
  int out_index;
  int drop_left;

  always @(negedge clk) begin
    if (!random_timing) begin
      out_ready = 1'b1;
    end else if (drop_left > 0) begin
      drop_left = drop_left - 1;
      out_ready = 1'b0;
    end else begin
      if (draw(12) == 0)
        drop_left = draw(60) + 1;
      out_ready = drop_left == 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_index >= llr_count)
        fail($sformatf("%0s: output beat %0d beyond the %0d expected: %h", phase_name, out_index, llr_count,
                       out_llr));
      else if (out_llr !== llrs[out_index][LLR_WIDTH-1:0])
        fail($sformatf("%0s: output beat %0d expected %h got %h", phase_name, out_index,
                       llrs[out_index][LLR_WIDTH-1:0], out_llr));
      out_index = out_index + 1;
      last_progress = cycle;
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("BENCH FAIL: no handshake for %0d cycles in %0s; beat %0d of %0d sent, LLR beat %0d of %0d",
                 STALL_LIMIT, phase_name, beat_index, beat_count, out_index, llr_count);
        $finish;
      end
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH FAIL: run longer than %0d cycles", CYCLE_LIMIT);
        $finish;
      end
    end
  end

  // PHASES
  task automatic start_phase(input string name, input int limit);
    load_case(name);
    beat_index = 0;
    data_taken = 0;
    beat_limit = limit;
    out_index = 0;
    gap_left = 0;
  endtask

  // rst_n falls on a falling edge, the next phase is loaded while it is low,
  // and it rises a quarter period after the last of the given rising edges.
  task automatic reset_into(input string name, input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    start_phase(name, BEAT_DEPTH);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  task automatic run_drained();
    wait (beat_index == beat_count && out_index >= llr_count);
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("%0s: %0d of %0d LLR beats matched", phase_name, out_index, llr_count);
  endtask

  // The source stops after the data beat that reaches the limit, so the reset
  // falls with the sectors behind it still in the tiles. Only the LLR beats
  // out before the fall are compared.
  task automatic run_cut(input int data_beats);
    wait (data_taken == data_beats);
    repeat (CUT_DELAY) @(posedge clk);
    $display("%0s: reset after %0d data beats, %0d LLR beats matched", phase_name, data_taken, out_index);
    if (out_index == 0)
      fail($sformatf("%0s: no LLR beat left before the reset", phase_name));
  endtask

  // MAIN
  initial begin
    errors = 0;
    offering = 1'b0;
    drop_left = 0;
    beat_count = 0;
    llr_count = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_zone = '0;
    in_data = '0;
    out_ready = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "weight_reset";
    random_timing = $value$plusargs("seed=%d", seed);
    if (!random_timing)
      seed = 0;
    random_state = 32'h3c6ef372 ^ seed;
    $display("prior weight bench: test %0s seed %0d period %0.3f ns", test, seed, period_ns);

    if (test == "weight_reset") begin
      start_phase("weight_reset_pre", RESET_AFTER_DATA);
      repeat (POWER_ON_CYCLES) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      run_cut(RESET_AFTER_DATA);
      reset_into("weight_reset_post", RESET_CYCLES);
      run_drained();
    end else begin
      start_phase(test, BEAT_DEPTH);
      repeat (POWER_ON_CYCLES) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      run_drained();
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
