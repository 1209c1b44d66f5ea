`timescale 1ns/1ps

// Smoke testbench of one tile: the model's tile events in, its LLRs checked at the exact release advance.
module banjul_tile_smoke_tb;

  localparam int EVENT_DEPTH = 1 << 18;
  localparam int LLR_DEPTH = 1 << 18;
  localparam int RELEASE_ADVANCES = 266;            // tile advances from a step's first to its LLR's release
  localparam int RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;

  // CLOCK AND OPTIONS
  logic  clk;
  string name;
  int    lane;
  int    seed;
  bit    random_timing;
  bit    unknown_memory;

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  int unsigned random_state;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  function automatic logic [255:0] draw_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = draw(32'hffffffff);
    return value;
  endfunction

  // DUT
  logic         rst_n;
  logic         in_advance;
  logic [7:0]   in_sample;
  logic [4:0]   in_prior;
  logic [1:0]   in_tag;
  logic         in_bank;
  logic         in_param_valid;
  logic         in_param_bank;
  logic [2:0]   in_param_addr;
  logic [63:0]  in_param_data;
  wire  [7:0]   scan_out;
  wire  [5:0]   out_llr;
  wire          out_llr_valid;
  wire          alpha_wr_en;
  wire  [1:0]   alpha_wr_buffer;
  wire  [5:0]   alpha_wr_addr;
  wire  [255:0] alpha_wr_data;
  wire          alpha_rd_en;
  wire  [1:0]   alpha_rd_buffer;
  wire  [5:0]   alpha_rd_addr;
  logic [255:0] alpha_rd_data;
  wire          sample_en;
  wire          sample_we;
  wire  [6:0]   sample_addr;
  wire  [63:0]  sample_wr_data;
  logic [63:0]  sample_rd_data;

  banjul_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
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

  // ERRORS
  int errors;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, text);
    if (errors >= ERROR_LIMIT)
      $fatal(1, "SMOKE FAIL: %0d errors, stopped", errors);
  endtask

  // MEMORY INTERFACE
  // The tile registers in_advance, so the interface advances one cycle after
  // the port's advance. Request registers, macros and read data registers
  // move only on those edges.
  logic         tile_advance;
  logic         request_alpha_wr;
  logic [1:0]   request_wr_buffer;
  logic [5:0]   request_wr_addr;
  logic [255:0] request_wr_data;
  logic         request_alpha_rd;
  logic [1:0]   request_rd_buffer;
  logic [5:0]   request_rd_addr;
  logic         request_sample;
  logic         request_sample_we;
  logic [6:0]   request_sample_addr;
  logic [63:0]  request_sample_data;
  logic [255:0] alpha_memory [0:2][0:63];
  logic [63:0]  sample_memory [0:127];
  logic [255:0] alpha_q [0:2];
  logic [63:0]  sample_q;
  logic [1:0]   read_select;
  int           sample_accesses;
  int           alpha_writes;
  int           alpha_reads;

  task automatic fill_memories();
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 64; a++)
        alpha_memory[b][a] = unknown_memory ? 'x : draw_wide();
      alpha_q[b] = unknown_memory ? 'x : draw_wide();
    end
    for (int a = 0; a < 128; a++)
      sample_memory[a] = unknown_memory ? 'x : {draw(32'hffffffff), draw(32'hffffffff)};
    sample_q = unknown_memory ? 'x : {draw(32'hffffffff), draw(32'hffffffff)};
  endtask

  always @(posedge clk)
    if (!rst_n)
      tile_advance <= 1'b0;
    else
      tile_advance <= in_advance;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_alpha_wr <= 1'b0;
      request_alpha_rd <= 1'b0;
      request_sample <= 1'b0;
    end else if (tile_advance) begin
      if ($isunknown({alpha_wr_en, alpha_rd_en, sample_en}))
        fail("unknown memory enable");
      if (alpha_wr_en && (alpha_wr_buffer > 2'd2 || $isunknown({alpha_wr_buffer, alpha_wr_addr})))
        fail($sformatf("alpha write to buffer %0d address %0d", alpha_wr_buffer, alpha_wr_addr));
      if (alpha_rd_en && (alpha_rd_buffer > 2'd2 || $isunknown({alpha_rd_buffer, alpha_rd_addr})))
        fail($sformatf("alpha read from buffer %0d address %0d", alpha_rd_buffer, alpha_rd_addr));
      if (alpha_wr_en && alpha_rd_en && alpha_wr_buffer == alpha_rd_buffer)
        fail($sformatf("alpha read and write on buffer %0d in one advance", alpha_wr_buffer));
      if (sample_en && ($isunknown({sample_we, sample_addr}) || sample_addr[6] !== 1'b0))
        fail($sformatf("sample access at address %h", sample_addr));
      request_alpha_wr <= alpha_wr_en;
      request_wr_buffer <= alpha_wr_buffer;
      request_wr_addr <= alpha_wr_addr;
      request_wr_data <= alpha_wr_data;
      request_alpha_rd <= alpha_rd_en;
      request_rd_buffer <= alpha_rd_buffer;
      request_rd_addr <= alpha_rd_addr;
      request_sample <= sample_en;
      request_sample_we <= sample_we;
      request_sample_addr <= sample_addr;
      request_sample_data <= sample_wr_data;
    end
  end

  // A write leaves the macro output undefined, so the data of a read holds
  // only until the macro's next access.
  always @(posedge clk)
    if (tile_advance) begin
      for (int b = 0; b < 3; b++) begin
        if (request_alpha_wr && request_wr_buffer == 2'(b)) begin
          alpha_memory[b][request_wr_addr] <= request_wr_data;
          alpha_q[b] <= 'x;
          alpha_writes <= alpha_writes + 1;
        end else if (request_alpha_rd && request_rd_buffer == 2'(b)) begin
          alpha_q[b] <= alpha_memory[b][request_rd_addr];
          alpha_reads <= alpha_reads + 1;
        end
      end
      if (request_sample) begin
        sample_accesses <= sample_accesses + 1;
        if (request_sample_we) begin
          sample_memory[request_sample_addr] <= request_sample_data;
          sample_q <= 'x;
        end else
          sample_q <= sample_memory[request_sample_addr];
      end
      read_select <= request_rd_buffer;
      alpha_rd_data <= alpha_q[read_select];
      sample_rd_data <= sample_q;
    end

  // VECTORS
  logic [79:0] events [0:EVENT_DEPTH-1];
  logic [7:0]  expected [0:LLR_DEPTH-1];
  bit          step_empty [0:EVENT_DEPTH-1];
  int          event_count;
  int          expected_count;
  int          step_count;

  task automatic load_case();
    string events_file;
    string llr_file;
    events_file = $sformatf("tests/cases/%0s.tile%0d.events.hex", name, lane);
    llr_file = $sformatf("tests/cases/%0s.tile%0d.llr.hex", name, lane);
    for (int i = 0; i < EVENT_DEPTH; i++)
      events[i] = 'x;
    for (int i = 0; i < LLR_DEPTH; i++)
      expected[i] = 'x;
    $readmemh(events_file, events);
    $readmemh(llr_file, expected);
    event_count = -1;
    for (int i = 0; i < EVENT_DEPTH; i++)
      if (events[i] === {1'b1, 79'd0}) begin
        event_count = i;
        break;
      end
    expected_count = -1;
    for (int i = 0; i < LLR_DEPTH; i++)
      if (expected[i] === 8'h80) begin
        expected_count = i;
        break;
      end
    if (event_count < 0 || expected_count < 0)
      $fatal(1, "SMOKE FAIL: %0s or %0s missing or without an end marker", events_file, llr_file);
    step_count = 0;
    for (int i = 0; i < event_count; i++)
      if (!events[i][78]) begin
        step_empty[step_count] = events[i][73];
        step_count = step_count + 1;
      end
  endtask

  // RELEASE CHECK
  // After the tile's advance m the output holds the release of step
  // m - RELEASE_ADVANCES, valid exactly when that step exists and is not empty.
  int advances;
  int received;

  always @(posedge clk)
    if (rst_n && tile_advance) begin
      advances <= advances + 1;
      @(negedge clk);
      check_release(advances - 1);
    end

  task automatic check_release(input int index);
    int  step_index;
    bit  want;
    step_index = index - RELEASE_ADVANCES;
    want = (step_index >= 0) && (step_index < step_count) && !step_empty[step_index];
    if ($isunknown(out_llr_valid))
      fail($sformatf("out_llr_valid unknown at advance %0d", index));
    else if (out_llr_valid !== want)
      fail($sformatf("advance %0d (step %0d): out_llr_valid %b, expected %b", index, step_index,
                     out_llr_valid, want));
    else if (want) begin
      if (received >= expected_count)
        fail($sformatf("LLR %0d beyond the %0d expected", received, expected_count));
      else if (out_llr !== expected[received][5:0])
        fail($sformatf("LLR %0d (step %0d): expected %0d, got %0d", received, step_index,
                       $signed(expected[received][5:0]), $signed(out_llr)));
      received = received + 1;
    end
  endtask

  // ACQUISITION START
  // The acquisition restarts from zero at the last step of every window. No
  // LLR shows a missed restart, because the acquisition forgets its start
  // within the window, so the array's entering vector is checked directly. It
  // takes lane position 0 at tile advances 64n + 6.
  int acquisition_starts;

  always @(posedge clk)
    if (rst_n && tile_advance && advances % 64 == 6) begin
      acquisition_starts <= acquisition_starts + 1;
      if (dut.u_acquisition_acs.entering !== 256'd0)
        fail($sformatf("advance %0d: acquisition enters its window with %h", advances,
                       dut.u_acquisition_acs.entering));
    end

  // STIMULUS
  task automatic idle_inputs();
    in_advance = 1'b0;
    in_param_valid = 1'b0;
    in_sample = 8'(draw(256));
    in_prior = 5'(draw(32));
    in_tag = 2'(draw(4));
    in_bank = 1'(draw(2));
    in_param_bank = 1'(draw(2));
    in_param_addr = 3'(draw(8));
    in_param_data = {draw(32'hffffffff), draw(32'hffffffff)};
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
  // with the next step.
  task automatic play_events(input int limit);
    int index;
    index = 0;
    while (index < limit) begin
      @(negedge clk);
      idle_inputs();
      if (random_timing) begin
        if (draw(300) == 0)
          repeat (draw(100) + 1) begin
            @(negedge clk);
            idle_inputs();
          end
        if (draw(5) == 0)
          continue;
      end
      if (events[index][78]) begin
        apply_write(events[index]);
        index = index + 1;
        if (index < limit && !events[index][78] && (!random_timing || draw(2) == 0)) begin
          apply_step(events[index]);
          index = index + 1;
        end
      end else begin
        apply_step(events[index]);
        index = index + 1;
      end
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic reset_tile();
    rst_n = 1'b0;
    idle_inputs();
    repeat (RESET_CYCLES) @(negedge clk);
    advances = 0;
    received = 0;
    rst_n = 1'b1;
  endtask

  // MAIN
  // With +then=NAME the first case is cut after +cut=N events, the tile is
  // reset with its memories and registers still holding that stream, and
  // the second case must then come out complete.
  string second;
  int    cut;

  initial begin
    errors = 0;
    advances = 0;
    received = 0;
    sample_accesses = 0;
    acquisition_starts = 0;
    alpha_writes = 0;
    alpha_reads = 0;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    if (!$value$plusargs("lane=%d", lane))
      lane = 0;
    random_timing = $value$plusargs("seed=%d", seed);
    unknown_memory = $test$plusargs("unknown_memory");
    random_state = 32'h6d2b79f5 ^ seed;
    fill_memories();
    load_case();
    $display("smoke: case %0s lane %0d, %0d events, %0d steps, %0d LLRs%0s%0s", name, lane,
             event_count, step_count, expected_count, random_timing ? ", random gaps" : "",
             unknown_memory ? ", unknown memories" : "");

    @(negedge clk);
    reset_tile();
    if ($value$plusargs("then=%s", second)) begin
      if (!$value$plusargs("cut=%d", cut) || cut > event_count)
        cut = event_count;
      play_events(cut);
      repeat (2 + draw(40)) @(negedge clk);
      $display("smoke: %0s cut after %0d events, %0d advances, %0d LLRs matched before the reset",
               name, cut, advances, received);
      rst_n = 1'b0;
      name = second;
      load_case();
      $display("smoke: case %0s, %0d events, %0d steps, %0d LLRs", name, event_count, step_count,
               expected_count);
      reset_tile();
    end
    play_events(event_count);
    repeat (8) @(negedge clk);

    if (advances != step_count)
      fail($sformatf("%0d tile advances for %0d steps", advances, step_count));
    if (received != expected_count)
      fail($sformatf("%0d of %0d LLRs received", received, expected_count));
    if (scan_out !== 8'd0)
      fail("scan_out not tied low");
    if (acquisition_starts < step_count / 64)
      fail($sformatf("%0d acquisition starts checked", acquisition_starts));
    $display("smoke: %0d advances, %0d LLRs matched, %0d acquisition starts, %0d sample accesses, %0d alpha writes, %0d alpha reads",
             advances, received, acquisition_starts, sample_accesses, alpha_writes, alpha_reads);
    if (errors != 0)
      $fatal(1, "SMOKE FAIL: %0d errors", errors);
    $display("SMOKE PASS");
    $finish;
  end

endmodule
