`timescale 1ns/1ps

module banjul_tile_weight_tb;

  localparam int EVENT_DEPTH = 1 << 18;
  localparam int LLR_DEPTH = 1 << 18;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_AFTER_STEPS = 600;  // steps of the first phase sent before the reset
  localparam int RELEASE_CYCLES = 2;       // advance at the port to its LLR at the port
  localparam int STALL_LIMIT = 2000;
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
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         in_advance;
  logic [7:0]   in_sample;
  logic [4:0]   in_prior;
  logic [1:0]   in_tag;
  logic         in_bank;
  logic         in_param_valid;
  logic         in_param_bank;
  logic [2:0]   in_param_addr;
  logic [63:0]  in_param_data;
  wire  [5:0]   out_llr;
  wire          out_llr_valid;
  wire          alpha_wr_en;
  wire  [1:0]   alpha_wr_buffer;
  wire  [5:0]   alpha_wr_addr;
  wire  [255:0] alpha_wr_data;
  wire          alpha_rd_en;
  wire  [1:0]   alpha_rd_buffer;
  wire  [5:0]   alpha_rd_addr;
  wire  [255:0] alpha_rd_data;
  wire          sample_en;
  wire          sample_we;
  wire  [6:0]   sample_addr;
  wire  [63:0]  sample_wr_data;
  wire  [63:0]  sample_rd_data;

  banjul_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_advance      (in_advance),
    .in_sample       (in_sample),
    .in_prior        (in_prior),
    .in_tag          (in_tag),
    .in_bank         (in_bank),
    .in_param_valid  (in_param_valid),
    .in_param_bank   (in_param_bank),
    .in_param_addr   (in_param_addr),
    .in_param_data   (in_param_data),
    .out_llr         (out_llr),
    .out_llr_valid   (out_llr_valid),
    .alpha_wr_en     (alpha_wr_en),
    .alpha_wr_buffer (alpha_wr_buffer),
    .alpha_wr_addr   (alpha_wr_addr),
    .alpha_wr_data   (alpha_wr_data),
    .alpha_rd_en     (alpha_rd_en),
    .alpha_rd_buffer (alpha_rd_buffer),
    .alpha_rd_addr   (alpha_rd_addr),
    .alpha_rd_data   (alpha_rd_data),
    .sample_en       (sample_en),
    .sample_we       (sample_we),
    .sample_addr     (sample_addr),
    .sample_wr_data  (sample_wr_data),
    .sample_rd_data  (sample_rd_data)
  );

  // MEMORY INTERFACE
  // The interface registers the advance once on its way from the tile port.
  logic memory_advance = 1'b0;
  int   memory_errors;
  int   alpha_writes;
  int   alpha_reads;
  int   sample_writes;
  int   sample_reads;

  always @(posedge clk)
    memory_advance <= rst_n === 1'b1 && in_advance === 1'b1;

  banjul_tile_memory_model u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (memory_advance),
    .alpha_wr_en     (alpha_wr_en),
    .alpha_wr_buffer (alpha_wr_buffer),
    .alpha_wr_addr   (alpha_wr_addr),
    .alpha_wr_data   (alpha_wr_data),
    .alpha_rd_en     (alpha_rd_en),
    .alpha_rd_buffer (alpha_rd_buffer),
    .alpha_rd_addr   (alpha_rd_addr),
    .alpha_rd_data   (alpha_rd_data),
    .sample_en       (sample_en),
    .sample_we       (sample_we),
    .sample_addr     (sample_addr),
    .sample_wr_data  (sample_wr_data),
    .sample_rd_data  (sample_rd_data),
    .errors          (memory_errors),
    .alpha_writes    (alpha_writes),
    .alpha_reads     (alpha_reads),
    .sample_writes   (sample_writes),
    .sample_reads    (sample_reads)
  );

  // VECTORS
  logic [79:0] events [0:EVENT_DEPTH-1];
  logic [7:0]  expected [0:LLR_DEPTH-1];
  int          event_count;
  int          expected_count;
  string       test;
  string       phase_name;
  int          lane;
  int          seed;
  bit          random_timing;
  int          errors;
  longint      cycle = 0;
  longint      last_progress = 0;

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
    for (int i = 0; i < EVENT_DEPTH; i++)
      events[i] = '0;
    for (int i = 0; i < LLR_DEPTH; i++)
      expected[i] = '0;
    $readmemh($sformatf("tests/cases/%0s.tile%0d.events.hex", name, lane), events);
    $readmemh($sformatf("tests/cases/%0s.tile%0d.llr.hex", name, lane), expected);
    event_count = -1;
    expected_count = -1;
    for (int i = 0; i < EVENT_DEPTH && event_count < 0; i++)
      if (events[i][79] === 1'b1)
        event_count = i;
    for (int i = 0; i < LLR_DEPTH && expected_count < 0; i++)
      if (expected[i][7] === 1'b1)
        expected_count = i;
    if (event_count < 0 || expected_count < 0) begin
      $display("BENCH FAIL: case %0s lane %0d is missing or has no end marker", name, lane);
      $finish;
    end
    $display("case %0s lane %0d: %0d events, %0d LLRs", name, lane, event_count, expected_count);
  endtask

  // RELEASES
  // Each advance puts one LLR on the port RELEASE_CYCLES edges later, and
  // only the valid ones are compared.
  logic [RELEASE_CYCLES-1:0] release_history;
  int received;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[RELEASE_CYCLES-2:0], in_advance === 1'b1};
      if (release_history[RELEASE_CYCLES-1]) begin
        if ($isunknown(out_llr_valid))
          fail("out_llr_valid unknown at a release");
        else if (out_llr_valid) begin
          if (received >= expected_count)
            fail($sformatf("%0s: LLR %0d beyond the %0d expected", phase_name, received, expected_count));
          else if (out_llr !== expected[received][5:0])
            fail($sformatf("%0s: LLR %0d expected %0d got %0d", phase_name, received,
                           $signed(expected[received][5:0]), $signed(out_llr)));
          received = received + 1;
        end
      end
    end
    if (in_advance === 1'b1)
      last_progress <= cycle;
  end

  // STIMULUS
  task automatic idle_inputs();
    in_advance = 1'b0;
    in_param_valid = 1'b0;
    in_sample = draw(256);
    in_prior = draw(32);
    in_tag = draw(4);
    in_bank = draw(2);
    in_param_bank = draw(2);
    in_param_addr = draw(8);
    in_param_data = {draw(32'hffffffff), draw(32'hffffffff)};
    scan_in = draw(256);
  endtask

  // A parameter write takes a cycle after the step before it, alone or with
  // the next step's advance. Returns after step_limit steps, or at the end.
  task automatic play(input int step_limit);
    int index;
    int steps;
    index = 0;
    steps = 0;
    while (index < event_count && steps != step_limit) begin
      @(negedge clk);
      idle_inputs();
      if (random_timing && draw(5) == 0)
        continue;
      if (events[index][78]) begin
        in_param_valid = 1'b1;
        in_param_bank = events[index][77];
        in_param_addr = events[index][76:74];
        in_param_data = events[index][63:0];
        index = index + 1;
        if (index == event_count || events[index][78] || (random_timing && draw(2) == 0))
          continue;
      end
      in_advance = 1'b1;
      in_bank = events[index][77];
      in_tag = events[index][73:72];
      in_prior = events[index][12:8];
      in_sample = events[index][7:0];
      index = index + 1;
      steps = steps + 1;
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic reset_tile();
    @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      idle_inputs();
    end
    rst_n = 1'b1;
  endtask

  task automatic run_phase(input string name, input int step_limit);
    load_case(name);
    received = 0;
    reset_tile();
    play(step_limit);
    repeat (RELEASE_CYCLES + 4) begin
      @(negedge clk);
      idle_inputs();
    end
    if (step_limit < 0 && received != expected_count)
      fail($sformatf("%0s: %0d of %0d LLRs received", name, received, expected_count));
    if (step_limit >= 0 && received == 0)
      fail($sformatf("%0s: no LLR before the reset", name));
    $display("%0s: %0d LLRs matched", name, received);
  endtask

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("BENCH FAIL: no advance for %0d cycles in %0s", STALL_LIMIT, phase_name);
        $finish;
      end
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH FAIL: run longer than %0d cycles", CYCLE_LIMIT);
        $finish;
      end
    end
  end

  // MAIN
  initial begin
    errors = 0;
    received = 0;
    expected_count = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "weight_reset";
    if (!$value$plusargs("lane=%d", lane))
      lane = 0;
    random_timing = $value$plusargs("seed=%d", seed);
    if (!random_timing)
      seed = 0;
    random_state = 32'ha54ff53a ^ seed;
    idle_inputs();
    $display("prior weight tile bench: test %0s lane %0d seed %0d period %0.3f ns", test, lane, seed, period_ns);

    // the reset of the second phase falls with the first phase's sectors still in the tile
    if (test == "weight_reset") begin
      run_phase("weight_reset_pre", RESET_AFTER_STEPS);
      run_phase("weight_reset_post", -1);
    end else begin
      run_phase(test, -1);
    end

    errors = errors + memory_errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
