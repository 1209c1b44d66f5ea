`timescale 1ns/1ps

module banjul_det_tb;

  localparam int NUM_TILES = 8;
  localparam int DATA_WIDTH = 13 * NUM_TILES;
  localparam int LLR_WIDTH = 6 * NUM_TILES;
  localparam int SCAN_WIDTH = 8 * (NUM_TILES + 1);
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int MAX_LATENCY = 280;
  localparam int RESET_CYCLES = 16;       // minimum rst_n low time
  localparam int RESET_AFTER_DATA = 1000; // reset_pre data beats taken before the reset
  localparam int REOPEN_EDGE = 7;         // first edge that takes a beat, counted from the release
  localparam int POWER_ON_RESET_CYCLES = 20;
  localparam int STALL_LIMIT = 4000;
  localparam int QUIET_CYCLES = 400;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int ERROR_LIMIT = 20;
  localparam int STEADY_HEAD = 64;        // outputs skipped at the start of a data run
  localparam int STEADY_TAIL = 352;       // 256 steps, the tile pipeline and a margin
  localparam int STEADY_MINIMUM = 256;
  localparam real GBPS_PER_TILE = 1.2;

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
  // Stream 0 is the run's case; the reset run sends stream 1 after the reset.
  logic [111:0] beats_main [0:BEAT_DEPTH-1];
  logic [111:0] beats_post [0:BEAT_DEPTH-1];
  logic [51:0]  llr_main [0:BEAT_DEPTH-1];
  logic [51:0]  llr_post [0:BEAT_DEPTH-1];
  int           beat_count [0:1];
  int           llr_count [0:1];
  int           accept_cycle [0:BEAT_DEPTH-1];
  int           transfer_cycle [0:BEAT_DEPTH-1];

  string  test;
  int     seed;
  bit     random_timing;
  int     errors;
  longint cycle;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  function automatic int find_end_beats(input int stream);
    for (int i = 0; i < BEAT_DEPTH; i++)
      if ((stream == 0 ? beats_main[i][111] : beats_post[i][111]) === 1'b1)
        return i;
    return -1;
  endfunction

  function automatic int find_end_llr(input int stream);
    for (int i = 0; i < BEAT_DEPTH; i++)
      if ((stream == 0 ? llr_main[i][51] : llr_post[i][51]) === 1'b1)
        return i;
    return -1;
  endfunction

  task automatic load_case(input string name, input int stream);
    string beats_file;
    string llr_file;
    int data_beats;
    beats_file = $sformatf("tests/cases/%0s.beats.hex", name);
    llr_file = $sformatf("tests/cases/%0s.llr.hex", name);
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (stream == 0) begin
        beats_main[i] = '0;
        llr_main[i] = '0;
      end else begin
        beats_post[i] = '0;
        llr_post[i] = '0;
      end
    end
    if (stream == 0) begin
      $readmemh(beats_file, beats_main);
      $readmemh(llr_file, llr_main);
    end else begin
      $readmemh(beats_file, beats_post);
      $readmemh(llr_file, llr_post);
    end
    beat_count[stream] = find_end_beats(stream);
    llr_count[stream] = find_end_llr(stream);
    if (beat_count[stream] < 0) begin
      $display("BENCH FAIL: %0s has no end marker", beats_file);
      $finish;
    end
    if (llr_count[stream] < 0) begin
      $display("BENCH FAIL: %0s has no end marker", llr_file);
      $finish;
    end
    data_beats = 0;
    for (int i = 0; i < beat_count[stream]; i++)
      if ((stream == 0 ? beats_main[i][110] : beats_post[i][110]) == 1'b0)
        data_beats = data_beats + 1;
    $display("case %0s: %0d beats, %0d data beats, %0d LLR beats", name, beat_count[stream],
             data_beats, llr_count[stream]);
  endtask

  function automatic logic [111:0] beat_word(input int stream, input int index);
    return stream == 0 ? beats_main[index] : beats_post[index];
  endfunction

  function automatic logic [47:0] llr_word(input int stream, input int index);
    return stream == 0 ? llr_main[index][47:0] : llr_post[index][47:0];
  endfunction

  // RUN STATE
  longint last_progress;
  int     in_stream;        // stream being sent
  int     beat_index;       // next beat of in_stream
  int     data_index;       // data beats accepted in in_stream
  bit     offering;
  int     gap_left;
  int     out_stream;       // stream being checked
  int     out_index;        // LLR beats received in out_stream
  bit     in_reset;         // from the fall of rst_n until the ports reopen
  bit     started;          // power-on reset has fallen
  bit     sink_always_ready;
  bit     reset_low_last_edge;
  longint release_edge;     // first rising edge with rst_n high
  int     drop_left;
  int     ready_left;
  logic   held_valid;
  logic [LLR_WIDTH-1:0] held_llr;

  initial begin
    cycle = 0;
    last_progress = 0;
    in_stream = 0;
    beat_index = 0;
    data_index = 0;
    offering = 1'b0;
    gap_left = 0;
    out_stream = 0;
    out_index = 0;
    in_reset = 1'b0;
    started = 1'b0;
    sink_always_ready = 1'b0;
    reset_low_last_edge = 1'b0;
    release_edge = 0;
    drop_left = 0;
    ready_left = 0;
    held_valid = 1'b0;
    held_llr = '0;
    beat_count[0] = 0;
    beat_count[1] = 0;
    llr_count[0] = 0;
    llr_count[1] = 0;
  end

  // HANDSHAKE MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started) begin
      if ($isunknown(in_ready))
        fail("in_ready unknown");
      if ($isunknown(out_valid))
        fail("out_valid unknown");

      // Ports closed in reset
      if (rst_n === 1'b1 && reset_low_last_edge)
        release_edge = cycle;
      reset_low_last_edge = rst_n !== 1'b1;
      if (in_reset) begin
        if (rst_n === 1'b1 && in_ready === 1'b1) begin
          in_reset = 1'b0;
          if (out_valid !== 1'b0)
            fail("out_valid high as the ports reopen");
          if (cycle - release_edge + 1 != REOPEN_EDGE)
            fail($sformatf("ports reopened at edge %0d after the release of rst_n, not at edge %0d",
                           cycle - release_edge + 1, REOPEN_EDGE));
        end else if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("in reset: in_ready %b out_valid %b", in_ready, out_valid));
        end
      end

      // Input side
      if (in_valid && in_ready === 1'b1) begin
        logic [111:0] word;
        word = beat_word(in_stream, beat_index);
        if (in_reset)
          fail($sformatf("beat %0d accepted while in reset", beat_index));
        if (!word[110]) begin
          if (in_stream == 0)
            accept_cycle[data_index] = int'(cycle);
          data_index = data_index + 1;
        end
        beat_index = beat_index + 1;
        offering = 1'b0;
        last_progress = cycle;
      end

      // Output side
      if (out_valid === 1'b1) begin
        if ($isunknown(out_llr))
          fail($sformatf("out_llr unknown on beat %0d: %h", out_index, out_llr));
        for (int lane = 0; lane < NUM_TILES; lane++)
          assert (out_llr[6*lane +: 6] !== 6'b100000)
            else fail($sformatf("beat %0d lane %0d carries -32", out_index, lane));
      end
      if (held_valid && rst_n === 1'b1 && !in_reset) begin
        if (out_valid !== 1'b1 || out_llr !== held_llr)
          fail($sformatf("output beat %0d changed while stalled", out_index));
      end
      held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
      held_llr = out_llr;

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (out_index >= llr_count[out_stream])
          fail($sformatf("output beat %0d beyond the %0d expected: %h", out_index,
                         llr_count[out_stream], out_llr));
        else if (out_llr !== llr_word(out_stream, out_index))
          report_mismatch();
        if (out_stream == 0 && out_index < BEAT_DEPTH)
          transfer_cycle[out_index] = int'(cycle);
        out_index = out_index + 1;
        last_progress = cycle;
      end
    end
  end

  task automatic report_mismatch();
    logic [47:0] expected;
    string lanes;
    expected = llr_word(out_stream, out_index);
    lanes = "";
    for (int lane = 0; lane < NUM_TILES; lane++)
      if (out_llr[6*lane +: 6] !== expected[6*lane +: 6])
        lanes = {lanes, $sformatf(" lane %0d expected %0d got %0d;", lane,
                                  $signed(expected[6*lane +: 6]), $signed(out_llr[6*lane +: 6]))};
    fail($sformatf("output beat %0d: expected %h got %h:%s", out_index, expected, out_llr, lanes));
  endtask

  // SOURCE AND SINK
  // A beat once offered stays on the port until it is taken.
  always @(negedge clk) begin
    if (!offering && beat_index < beat_count[in_stream]) begin
      if (gap_left > 0)
        gap_left = gap_left - 1;
      else
        offering = 1'b1;
    end
    if (offering) begin
      logic [111:0] word;
      word = beat_word(in_stream, beat_index);
      in_valid = 1'b1;
      in_cfg = word[110];
      in_zone = word[109:104];
      in_data = word[DATA_WIDTH-1:0];
    end else begin
      in_valid = 1'b0;
      in_cfg = draw(2);
      in_zone = draw(64);
      for (int i = 0; i < DATA_WIDTH; i += 16)
        in_data[i +: 16] = draw(65536);
    end
    for (int i = 0; i < SCAN_WIDTH; i += 8)
      scan_in[i +: 8] = draw(256);

    if (!random_timing || sink_always_ready) begin
      out_ready = 1'b1;
    end else if (drop_left > 0) begin
      drop_left = drop_left - 1;
      out_ready = 1'b0;
    end else if (ready_left > 0) begin
      ready_left = ready_left - 1;
      out_ready = 1'b1;
    end else begin
      case (draw(8))
        0: drop_left = draw(300) + 1;
        1, 2: drop_left = draw(4) + 1;
        default: ready_left = draw(64) + 1;
      endcase
      out_ready = drop_left == 0;
    end
  end

  // Gaps are drawn when a beat is taken, so they fall between beats.
  always @(posedge clk) begin
    if (random_timing && started && in_valid && in_ready === 1'b1) begin
      case (draw(16))
        0: gap_left = draw(80) + 1;
        1, 2, 3, 4: gap_left = draw(3) + 1;
        default: gap_left = 0;
      endcase
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("BENCH FAIL: no handshake for %0d cycles; beat %0d of %0d sent, LLR beat %0d of %0d received",
                 STALL_LIMIT, beat_index, beat_count[in_stream], out_index, llr_count[out_stream]);
        $finish;
      end
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH FAIL: run longer than %0d cycles", CYCLE_LIMIT);
        $finish;
      end
    end
  end

  // RESET
  task automatic check_ports_closed(input string when);
    #(period_ns / 8.0);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("%0s: in_ready %b out_valid %b just after rst_n fell", when, in_ready, out_valid));
  endtask

  // The two resets release in opposite halves of the cycle, so each
  // synchronizer stage is seen to take the release on a rising edge.
  task automatic power_on_reset();
    rst_n = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    started = 1'b1;
    check_ports_closed("power-on reset");
    repeat (POWER_ON_RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // FIGURES
  task automatic workload_figures();
    int run_start;
    int best_start;
    int best_length;
    int index;
    int first;
    int last;
    int latency;
    int latency_max;
    int latency_min;
    int steady_min;
    int steady_max;
    real beats_per_cycle;

    // longest run of data beats with no configuration beat between them
    index = 0;
    run_start = 0;
    best_start = 0;
    best_length = 0;
    for (int i = 0; i < beat_count[0]; i++) begin
      if (beats_main[i][110]) begin
        run_start = index;
      end else begin
        index = index + 1;
        if (index - run_start > best_length) begin
          best_length = index - run_start;
          best_start = run_start;
        end
      end
    end
    first = best_start + STEADY_HEAD;
    last = best_start + best_length - 1 - STEADY_TAIL;
    if (last - first + 1 < STEADY_MINIMUM) begin
      fail($sformatf("no steady stretch: longest data run %0d beats", best_length));
      return;
    end

    latency_max = 0;
    latency_min = 1 << 30;
    for (int j = 0; j < llr_count[0]; j++) begin
      latency = transfer_cycle[j] - accept_cycle[j];
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
    steady_max = 0;
    steady_min = 1 << 30;
    for (int j = first; j <= last; j++) begin
      latency = transfer_cycle[j] - accept_cycle[j];
      if (latency > steady_max)
        steady_max = latency;
      if (latency < steady_min)
        steady_min = latency;
    end
    beats_per_cycle = real'(last - first) / real'(transfer_cycle[last] - transfer_cycle[first]);
    $display("steady window: output beats %0d to %0d, cycles %0d to %0d, latency %0d to %0d",
             first, last, transfer_cycle[first], transfer_cycle[last], steady_min, steady_max);
    $display("latency over all %0d data beats: %0d to %0d cycles", llr_count[0], latency_min,
             latency_max);
    if (steady_min != steady_max)
      fail($sformatf("latency varies from %0d to %0d in the steady window", steady_min, steady_max));
    $display("FIGURE throughput_gbps %0.3f", beats_per_cycle * NUM_TILES * GBPS_PER_TILE);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic check_drain_latency();
    int latency;
    int latency_max;
    int worst;
    latency_max = 0;
    worst = 0;
    for (int j = 0; j < llr_count[0]; j++) begin
      latency = transfer_cycle[j] - accept_cycle[j];
      if (latency > latency_max) begin
        latency_max = latency;
        worst = j;
      end
      if (latency > MAX_LATENCY)
        fail($sformatf("LLR beat %0d took %0d cycles", j, latency));
    end
    $display("drain: largest latency %0d cycles (beat %0d)", latency_max, worst);
  endtask

  // MAIN
  initial begin
    int final_stream;
    errors = 0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_zone = '0;
    in_data = '0;
    out_ready = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    random_timing = $value$plusargs("seed=%d", seed);
    if (!random_timing)
      seed = 0;
    random_state = 32'h6a09e667 ^ seed;
    $display("top bench: test %0s seed %0d period %0.3f ns%0s", test, seed, period_ns,
             random_timing ? " random gaps and drops" : "");

    if (test == "reset") begin
      load_case("reset_pre", 0);
      load_case("reset_post", 1);
    end else begin
      load_case(test, 0);
    end
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      accept_cycle[i] = 0;
      transfer_cycle[i] = 0;
    end

    fork
      power_on_reset();
    join_none
    wait (started && !in_reset);
    $display("ports open at cycle %0d", cycle);

    final_stream = 0;
    if (test == "reset") begin
      reset_mid_traffic();
      final_stream = 1;
    end

    wait (beat_index == beat_count[final_stream] && in_stream == final_stream);
    sink_always_ready = 1'b1;
    wait (out_index >= llr_count[final_stream] && out_stream == final_stream);
    repeat (QUIET_CYCLES) @(posedge clk);

    if (test == "workload" && !random_timing)
      workload_figures();
    if (test == "drain")
      check_drain_latency();
    $display("%0d LLR beats matched", out_index);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  // The reset falls a quarter cycle after the beat that follows the
  // RESET_AFTER_DATA-th data beat is offered, and is held low for exactly
  // RESET_CYCLES rising edges. The source then offers the second stream's
  // first beat through the reset.
  task automatic reset_mid_traffic();
    wait (in_stream == 0 && data_index == RESET_AFTER_DATA);
    @(negedge clk);
    #(period_ns / 4.0);
    $display("reset at cycle %0d after %0d beats: %0d of %0d LLR beats of reset_pre out", cycle,
             beat_index, out_index, llr_count[0]);
    rst_n = 1'b0;
    in_reset = 1'b1;
    out_stream = 1;
    out_index = 0;
    held_valid = 1'b0;
    check_ports_closed("mid-traffic reset");
    in_stream = 1;
    beat_index = 0;
    data_index = 0;
    offering = 1'b1;
    gap_left = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.75);
    rst_n = 1'b1;
    wait (!in_reset);
    $display("ports reopened at cycle %0d", cycle);
    if (beat_index != 1)
      fail("the beat offered through the reset was not taken as the ports reopened");
  endtask

endmodule
