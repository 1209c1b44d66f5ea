`timescale 1ns/1ps

module banjul_tile_tb;

  localparam int EVENT_DEPTH = 1 << 18;
  localparam int LLR_DEPTH = 1 << 18;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_AFTER_STEPS = 1000;  // reset_pre steps sent before the reset
  localparam int MEMORY_ADVANCE_DELAY = 1;  // tile port to the interface's advance
  localparam int RELEASE_CYCLES = 2;        // advance at the port to its LLR at the port
  localparam int STALL_LIMIT = 2000;
  localparam longint CYCLE_LIMIT = 2000000;
  localparam int ERROR_LIMIT = 20;

  // CLOCK AND RUN OPTIONS
  real   period_ns;
  string test;
  int    lane;
  int    seed;
  bit    random_timing;
  logic  clk;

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
  logic [15:0] advance_history;
  logic        memory_advance;
  int          memory_errors;
  int          alpha_writes;
  int          alpha_reads;
  int          sample_writes;
  int          sample_reads;

  assign memory_advance = advance_history[MEMORY_ADVANCE_DELAY - 1];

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
  int          errors;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // Load a case's events and LLRs for this lane; returns false on a bad file.
  task automatic load_case(input string name, output int events_found, output int llrs_found);
    string events_file;
    string llr_file;
    events_file = $sformatf("tests/cases/%0s.tile%0d.events.hex", name, lane);
    llr_file = $sformatf("tests/cases/%0s.tile%0d.llr.hex", name, lane);
    for (int i = 0; i < EVENT_DEPTH; i++)
      events[i] = '0;
    for (int i = 0; i < LLR_DEPTH; i++)
      expected[i] = '0;
    $readmemh(events_file, events);
    $readmemh(llr_file, expected);
    events_found = -1;
    for (int i = 0; i < EVENT_DEPTH; i++)
      if (events[i][79] === 1'b1) begin
        events_found = i;
        break;
      end
    llrs_found = -1;
    for (int i = 0; i < LLR_DEPTH; i++)
      if (expected[i][7] === 1'b1) begin
        llrs_found = i;
        break;
      end
    if (events_found < 0)
      fail($sformatf("%0s has no end marker", events_file));
    if (llrs_found < 0)
      fail($sformatf("%0s has no end marker", llr_file));
    $display("case %0s lane %0d: %0d events, %0d LLRs", name, lane, events_found, llrs_found);
  endtask

  // CYCLE COUNT AND RELEASE TRACKING
  // Each advance at the port releases one LLR at the port a fixed number of
  // cycles later; only those cycles are read.
  longint      cycle;
  logic [63:0] release_history;
  int          received;
  int          released;
  int          valid_released;
  longint      last_progress;
  bit          checking;

  initial begin
    cycle = 0;
    advance_history = '0;
    release_history = '0;
    received = 0;
    released = 0;
    valid_released = 0;
    last_progress = 0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      advance_history <= '0;
      release_history <= '0;
    end else begin
      advance_history <= {advance_history[14:0], in_advance === 1'b1};
      release_history <= {release_history[62:0], in_advance === 1'b1};
    end
    if (in_advance === 1'b1)
      last_progress <= cycle;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && checking && release_history[RELEASE_CYCLES - 1]) begin
      released = released + 1;
      if ($isunknown(out_llr_valid))
        fail("out_llr_valid unknown at a release");
      else if (out_llr_valid) begin
        valid_released = valid_released + 1;
        if (received >= expected_count)
          fail($sformatf("LLR %0d beyond the %0d expected: got %0d", received, expected_count,
                         $signed(out_llr)));
        else if ($isunknown(out_llr) || out_llr !== expected[received][5:0])
          fail($sformatf("LLR %0d: expected %0d got %0d (%b)", received,
                         $signed(expected[received][5:0]), $signed(out_llr), out_llr));
        received = received + 1;
      end
    end
  end

  // The LLR ports may change only on the tile's advancing edges, so a value
  // read between releases must equal the one before it.
  logic [6:0] previous_output;
  int         edges_out_of_reset;

  initial edges_out_of_reset = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_out_of_reset <= 0;
    end else begin
      if (edges_out_of_reset < RELEASE_CYCLES + 2)
        edges_out_of_reset <= edges_out_of_reset + 1;
      else if (!release_history[RELEASE_CYCLES - 1] && {out_llr_valid, out_llr} !== previous_output)
        fail($sformatf("LLR port changed from %b to %b without an advance", previous_output,
                       {out_llr_valid, out_llr}));
    end
    previous_output <= {out_llr_valid, out_llr};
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

  task automatic apply_step(input logic [79:0] word);
    in_advance = 1'b1;
    in_bank = word[77];
    in_tag = word[73:72];
    in_prior = word[12:8];
    in_sample = word[7:0];
  endtask

  task automatic apply_write(input logic [79:0] word);
    in_param_valid = 1'b1;
    in_param_bank = word[77];
    in_param_addr = word[76:74];
    in_param_data = word[63:0];
  endtask

  // A parameter write goes in a cycle after the step before it, alone or
  // together with the next step's advance.
  task automatic play_events(input int step_limit);
    int index;
    int steps;
    index = 0;
    steps = 0;
    while (index < event_count && steps != step_limit) begin
      @(negedge clk);
      idle_inputs();
      if (random_timing) begin
        if (draw(400) == 0) begin
          repeat (draw(120) + 8) begin
            @(negedge clk);
            idle_inputs();
          end
        end
        if (draw(6) == 0)
          continue;
      end
      if (events[index][78]) begin
        apply_write(events[index]);
        index = index + 1;
        if (index < event_count && !events[index][78] && (!random_timing || draw(2) == 0)) begin
          apply_step(events[index]);
          index = index + 1;
          steps = steps + 1;
        end
      end else begin
        apply_step(events[index]);
        index = index + 1;
        steps = steps + 1;
      end
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic reset_tile(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    repeat (cycles) begin
      @(negedge clk);
      idle_inputs();
    end
    rst_n = 1'b1;
  endtask

  task automatic finish_case(input string name);
    repeat (RELEASE_CYCLES + 4) begin
      @(negedge clk);
      idle_inputs();
    end
    if (received != expected_count)
      fail($sformatf("%0s: %0d of %0d LLRs received", name, received, expected_count));
    $display("%0s: %0d advances released, %0d valid LLRs matched", name, released, received);
  endtask

  // WATCHDOG
  // The bench drives every advance, so the limits only catch a bench that
  // stops making progress or a run far longer than its events.
  initial begin
    forever begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("BENCH FAIL: no advance for %0d cycles at cycle %0d", STALL_LIMIT, cycle);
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
    int events_found;
    int llrs_found;
    errors = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("lane=%d", lane))
      lane = 0;
    random_timing = $value$plusargs("seed=%d", seed);
    if (!random_timing)
      seed = 0;
    random_state = 32'h2545f491 ^ seed;
    idle_inputs();
    $display("tile bench: test %0s lane %0d seed %0d period %0.3f ns%0s", test, lane, seed,
             period_ns, random_timing ? " random gaps" : "");

    if (test == "reset") begin
      load_case("reset_pre", events_found, llrs_found);
      event_count = events_found;
      expected_count = llrs_found;
      reset_tile(RESET_CYCLES);
      checking = 1'b1;
      play_events(RESET_AFTER_STEPS);
      $display("reset_pre: %0d of %0d LLRs out before the reset", received, expected_count);
      checking = 1'b0;
      reset_tile(RESET_CYCLES);
      load_case("reset_post", events_found, llrs_found);
      event_count = events_found;
      expected_count = llrs_found;
      received = 0;
      released = 0;
      checking = 1'b1;
      play_events(-1);
      finish_case("reset_post");
    end else begin
      load_case(test, events_found, llrs_found);
      event_count = events_found;
      expected_count = llrs_found;
      reset_tile(RESET_CYCLES);
      checking = 1'b1;
      play_events(-1);
      finish_case(test);
    end

    $display("memory interface: %0d alpha writes, %0d alpha reads, %0d sample writes, %0d sample reads",
             alpha_writes, alpha_reads, sample_writes, sample_reads);
    errors = errors + memory_errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
