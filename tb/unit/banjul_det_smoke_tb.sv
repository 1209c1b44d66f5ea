`timescale 1ns/1ps

// Smoke testbench of the top level's stream logic, checked at the ports and at every tile's spine ports.
module banjul_det_smoke_tb;

  localparam int NUM_TILES = 8;
  localparam int DATA_WIDTH = 13 * NUM_TILES;
  localparam int LLR_WIDTH = 6 * NUM_TILES;
  localparam int DRAIN_STEPS = 288;
  localparam int LOAD_STEP = 16;
  localparam int PARAM_DELAY = 4;          // spine port cycles from the 16th step to word 0
  localparam int MERGER_ENTRIES = 10;     // output and skid registers and 8 rows
  localparam int MAX_LATENCY = 280;
  localparam int STREAM_DEPTH = 1 << 14;
  localparam int STEP_DEPTH = 1 << 15;

  // CLOCK AND OPTIONS
  logic clk;
  int   seed;
  int   reset_cycles;
  int   expected_latency;
  bit   placeholder;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    placeholder = $test$plusargs("placeholder");
    if (!$value$plusargs("latency=%d", expected_latency))
      expected_latency = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  int unsigned random_state;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // DUT
  logic                  rst_n;
  logic                  in_valid;
  wire                   in_ready;
  logic                  in_cfg;
  logic [5:0]            in_zone;
  logic [DATA_WIDTH-1:0] in_data;
  wire                   out_valid;
  logic                  out_ready;
  wire  [LLR_WIDTH-1:0]  out_llr;
  wire  [8*NUM_TILES+7:0] scan_out;

  banjul_det #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_cfg    (in_cfg),
    .in_zone   (in_zone),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_llr   (out_llr),
    .scan_en   (1'b0),
    .scan_in   ({(8*NUM_TILES+8){1'b0}}),
    .scan_out  (scan_out)
  );

  // CHECK TALLY
  localparam int GROUPS = 8;
  string group_name [GROUPS] = '{"handshake", "steps", "parameters", "outputs", "credits",
                                 "throughput", "latency", "reset"};
  int    group_errors [GROUPS];
  int    group_checks [GROUPS];

  localparam int HANDSHAKE = 0;
  localparam int STEPS = 1;
  localparam int PARAMS = 2;
  localparam int OUTPUTS = 3;
  localparam int CREDIT = 4;
  localparam int THROUGHPUT = 5;
  localparam int LATENCY = 6;
  localparam int RESET = 7;

  task automatic check(input int group, input bit ok, input string text);
    group_checks[group]++;
    if (!ok) begin
      group_errors[group]++;
      if (group_errors[group] <= 10)
        $error("%s at cycle %0d: %s", group_name[group], cycle, text);
    end
  endtask

  // STREAM REFERENCE
  // The reference follows the stream in order, as the hub does.
  logic [DATA_WIDTH+6:0]  stream [0:STREAM_DEPTH-1];   // {cfg, zone, data}
  int                     stream_size;
  int                     send_index;

  logic [1:0]             step_tag [0:STEP_DEPTH-1];
  logic                   step_bank [0:STEP_DEPTH-1];
  logic [DATA_WIDTH-1:0]  step_lanes [0:STEP_DEPTH-1];
  longint                 step_cycle [0:STEP_DEPTH-1];
  int                     step_count;

  int                     param_step [0:1023];
  logic                   param_bank [0:1023];
  logic [2:0]             param_addr [0:1023];
  logic [63:0]            param_word [0:1023];
  int                     param_count;

  logic [LLR_WIDTH-1:0]   output_llr [0:STREAM_DEPTH-1];
  longint                 accept_cycle [0:STREAM_DEPTH-1];
  int                     output_count;
  int                     data_accepted;

  logic [63:0] store [0:255];
  int          length_register;
  int          scale_register;
  int          sector_left;
  int          sector_count;
  int          sector_bank;
  int          sector_zone;
  int          sector_scale;
  int          load_at;

  task automatic reference_reset();
    stream_size = 0;
    send_index = 0;
    step_count = 0;
    param_count = 0;
    output_count = 0;
    data_accepted = 0;
    length_register = 4096;
    scale_register = 16;
    sector_left = 0;
    sector_count = 0;
    sector_bank = 0;
    load_at = -1;
  endtask

  function automatic logic [LLR_WIDTH-1:0] placeholder_llr(input logic [DATA_WIDTH-1:0] lanes);
    logic [LLR_WIDTH-1:0] value;
    for (int i = 0; i < NUM_TILES; i++)
      value[6*i +: 6] = lanes[13*i +: 6] ^ {1'b0, lanes[13*i+8 +: 5]};
    return value;
  endfunction

  task automatic add_step(input logic [1:0] tag, input logic bank, input logic [DATA_WIDTH-1:0] lanes);
    step_tag[step_count] = tag;
    step_bank[step_count] = bank;
    step_lanes[step_count] = lanes;
    if (step_count == load_at) begin
      for (int j = 0; j < 7; j++) begin
        param_step[param_count] = step_count;
        param_bank[param_count] = sector_bank[0];
        param_addr[param_count] = j[2:0];
        param_word[param_count] = (j < 6) ? store[6 * sector_zone + j] : 64'(sector_scale);
        param_count++;
      end
      load_at = -1;
    end
    step_count++;
  endtask

  task automatic add_beat(input bit cfg, input int zone, input logic [DATA_WIDTH-1:0] data);
    logic [7:0] address;
    stream[stream_size] = {cfg, zone[5:0], data};
    stream_size++;
    if (cfg) begin
      address = data[71:64];
      if (address == 8'd242) begin
        sector_left = 0;
        for (int k = 0; k < DRAIN_STEPS; k++)
          add_step(2'b10, sector_bank[0], '0);
      end else begin
        store[address] = data[63:0];
        if (address == 8'd240)
          length_register = data[15:0];
        if (address == 8'd241)
          scale_register = data[4:0];
      end
    end else begin
      bit first;
      first = (sector_left == 0);
      if (first) begin
        sector_bank = sector_count % 2;
        sector_count++;
        sector_left = (length_register < 256) ? 256 : length_register;
        sector_zone = (zone > 39) ? 39 : zone;
        sector_scale = scale_register;
        load_at = step_count + LOAD_STEP - 1;
      end
      sector_left--;
      add_step({1'b0, first}, sector_bank[0], data);
      output_llr[output_count] = placeholder_llr(data);
      output_count++;
    end
  endtask

  function automatic logic [DATA_WIDTH-1:0] config_data(input int address, input logic [63:0] value);
    logic [DATA_WIDTH-1:0] data;
    data = '0;
    data[71:64] = address[7:0];
    data[63:0] = value;
    return data;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] random_lanes();
    logic [DATA_WIDTH-1:0] data;
    for (int i = 0; i < DATA_WIDTH; i += 16)
      data[i +: 16] = draw(65536);
    return data;
  endfunction

  task automatic add_config(input int address, input logic [63:0] value);
    add_beat(1'b1, 0, config_data(address, value));
  endtask

  task automatic add_data(input int beats, input int zone);
    for (int k = 0; k < beats; k++)
      add_beat(1'b0, zone, random_lanes());
  endtask

  task automatic add_set(input int zone);
    for (int j = 0; j < 6; j++)
      add_config(6 * zone + j, {draw(32'hffffffff), draw(32'hffffffff)});
  endtask

  // SOURCE
  int valid_percent;
  int ready_percent;
  bit source_on;

  always @(posedge clk) begin
    if (!rst_n || !source_on) begin
      in_valid <= 1'b0;
    end else begin
      int next;
      next = send_index;
      if (in_valid && in_ready) begin
        if (!stream[next][DATA_WIDTH+6]) begin
          accept_cycle[data_accepted] = cycle;
          data_accepted++;
        end
        next++;
        send_index <= next;
      end
      if (!(in_valid && !in_ready)) begin
        if (next < stream_size && draw(100) < valid_percent) begin
          in_valid <= 1'b1;
          {in_cfg, in_zone, in_data} <= stream[next];
        end else begin
          in_valid <= 1'b0;
          {in_cfg, in_zone, in_data} <= 'x;
        end
      end
    end
  end

  // RELEASES
  // The beat that a hub advance in cycle c releases is on every tile's
  // output port in cycle c + 4. Valid ones must leave in order, with all
  // lanes, at cycle c + 7 at the earliest, and exactly then while out_ready
  // stays high.
  localparam int RELEASE_PORT = 4;
  localparam int RELEASE_OUT = 7;

  logic [LLR_WIDTH-1:0] release_llr [0:STREAM_DEPTH-1];
  longint               release_cycle [0:STREAM_DEPTH-1];
  int                   release_count;
  logic [RELEASE_PORT-1:0] release_line;
  logic [LLR_WIDTH-1:0] port_llr;
  logic [NUM_TILES-1:0] port_llr_valid;

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_release
    assign port_llr[6*i +: 6] = dut.g_lane[i].tile_llr;
    assign port_llr_valid[i] = dut.g_lane[i].tile_llr_valid;
  end

  // SINK
  int     received;
  int     latency_min;
  int     latency_max;
  bit     held;
  logic [LLR_WIDTH-1:0] held_llr;

  always @(posedge clk) begin
    out_ready <= (draw(100) < ready_percent);
    if (rst_n) begin
      if (held) begin
        check(HANDSHAKE, out_valid === 1'b1, "out_valid fell before the transfer");
        check(HANDSHAKE, out_llr === held_llr, "out_llr changed before the transfer");
      end
      check(HANDSHAKE, !$isunknown({in_ready, out_valid}), "unknown handshake");
      held <= out_valid && !out_ready;
      held_llr <= out_llr;
      if (out_valid && out_ready) begin
        check(OUTPUTS, received < output_count, "output beat beyond the data beats");
        if (placeholder && received < output_count)
          check(OUTPUTS, out_llr === output_llr[received],
                $sformatf("beat %0d: %h, expected %h", received, out_llr, output_llr[received]));
        if (received < release_count) begin
          check(OUTPUTS, out_llr === release_llr[received],
                $sformatf("beat %0d: %h, released as %h", received, out_llr, release_llr[received]));
          check(OUTPUTS, cycle >= release_cycle[received] + RELEASE_OUT,
                $sformatf("beat %0d left %0d cycles after its advance", received, cycle - release_cycle[received]));
          if (ready_percent == 100)
            check(LATENCY, cycle == release_cycle[received] + RELEASE_OUT,
                  $sformatf("beat %0d left %0d cycles after its advance", received, cycle - release_cycle[received]));
        end else begin
          check(OUTPUTS, 1'b0, $sformatf("beat %0d was never released by a tile", received));
        end
        if (received < data_accepted) begin
          latency_min = (cycle - accept_cycle[received] < latency_min) ? cycle - accept_cycle[received] : latency_min;
          latency_max = (cycle - accept_cycle[received] > latency_max) ? cycle - accept_cycle[received] : latency_max;
        end
        if ($test$plusargs("trace_latency"))
          $display("latency beat %0d %0d", received, cycle - accept_cycle[received]);
        received <= received + 1;
      end
    end else begin
      held <= 1'b0;
    end
  end

  // TILE PORTS
  // The tile takes a port value on the next edge and acts on it one edge
  // later, so a port cycle counts when the tile's reset port is high in that
  // cycle and the next. Values are held for a cycle and judged then.
  int port_steps [NUM_TILES];
  int port_params [NUM_TILES];

  genvar lane;
  generate
    for (lane = 0; lane < NUM_TILES; lane++) begin : g_port
      wire live = dut.g_lane[lane].tile_rst_n;
      wire advance = dut.g_lane[lane].tile_advance;

      logic        held_live;
      logic        held_advance;
      logic [1:0]  held_tag;
      logic        held_bank;
      logic [12:0] held_lane;
      logic        held_param_valid;
      logic        held_param_bank;
      logic [2:0]  held_param_addr;
      logic [63:0] held_param_data;

      always @(posedge clk) begin
        if (advance !== dut.g_lane[0].tile_advance || live !== dut.g_lane[0].tile_rst_n)
          check(STEPS, 1'b0, $sformatf("tile %0d out of step with tile 0", lane));
        held_live <= live;
        held_advance <= advance;
        held_tag <= dut.g_lane[lane].tile_tag;
        held_bank <= dut.g_lane[lane].tile_bank;
        held_lane <= {dut.g_lane[lane].tile_prior, dut.g_lane[lane].tile_sample};
        held_param_valid <= dut.g_lane[lane].tile_param_valid;
        held_param_bank <= dut.g_lane[lane].tile_param_bank;
        held_param_addr <= dut.g_lane[lane].tile_param_addr;
        held_param_data <= dut.g_lane[lane].tile_param_data;
        if (held_live === 1'b1 && live === 1'b1 && held_advance === 1'b1) begin
          int k;
          k = port_steps[lane];
          if (k >= step_count) begin
            check(STEPS, 1'b0, $sformatf("tile %0d: step %0d beyond the %0d expected", lane, k, step_count));
          end else begin
            check(STEPS, held_tag === step_tag[k] && held_bank === step_bank[k]
                         && held_lane === step_lanes[k][13*lane +: 13],
                  $sformatf("tile %0d step %0d: tag %b bank %b lane %h, expected %b %b %h", lane, k,
                            held_tag, held_bank, held_lane, step_tag[k], step_bank[k],
                            step_lanes[k][13*lane +: 13]));
            if (lane == 0)
              step_cycle[k] = cycle - 1;
          end
          port_steps[lane] <= k + 1;
        end
        if (held_live === 1'b1 && live === 1'b1 && held_param_valid === 1'b1) begin
          int p;
          p = port_params[lane];
          if (p >= param_count) begin
            check(PARAMS, 1'b0, $sformatf("tile %0d: parameter write %0d beyond the %0d expected", lane, p, param_count));
          end else begin
            check(PARAMS, held_param_bank === param_bank[p] && held_param_addr === param_addr[p]
                          && held_param_data === param_word[p],
                  $sformatf("tile %0d write %0d: bank %b word %0d %h, expected %b %0d %h", lane, p,
                            held_param_bank, held_param_addr, held_param_data,
                            param_bank[p], param_addr[p], param_word[p]));
            check(PARAMS, cycle - 1 == step_cycle[param_step[p]] + PARAM_DELAY + param_addr[p],
                  $sformatf("tile %0d write %0d at cycle %0d, %0d after its 16th step", lane, p, cycle - 1,
                            cycle - 1 - step_cycle[param_step[p]]));
          end
          port_params[lane] <= p + 1;
        end
      end
    end
  endgenerate

  // RELEASE CAPTURE
  always @(posedge clk) begin
    release_line <= {release_line[RELEASE_PORT-2:0], dut.u_hub.step_advance === 1'b1};
    if (dut.u_hub.hub_rst_n === 1'b1 && release_line[RELEASE_PORT-1] && port_llr_valid[0] === 1'b1) begin
      release_llr[release_count] = port_llr;
      release_cycle[release_count] = cycle - RELEASE_PORT;
      release_count++;
    end
  end

  // CREDITS
  // Beats in flight and queued never exceed the merger's entries.
  int outstanding;

  always @(posedge clk) begin
    if (dut.u_hub.hub_rst_n !== 1'b1) begin
      outstanding <= 0;
    end else begin
      outstanding <= outstanding + dut.u_hub.step_advance - (out_valid && out_ready)
                     - dut.u_hub.u_merger.credit_drop;
      check(CREDIT, outstanding >= 0 && outstanding <= MERGER_ENTRIES, $sformatf("%0d beats outstanding", outstanding));
    end
  end

  // RESET WATCH
  // The ports must stay closed until every tile's reset port has been high
  // for a cycle, so the tile's registers have had an edge out of reset.
  int                   tile_live_cycles;
  logic [NUM_TILES-1:0] tile_live;

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_live
    assign tile_live[i] = dut.g_lane[i].tile_rst_n;
  end

  always @(posedge clk) begin
    bit all_live;
    all_live = (tile_live === {NUM_TILES{1'b1}});
    tile_live_cycles <= all_live ? tile_live_cycles + 1 : 0;
    if (in_ready === 1'b1 || out_valid === 1'b1)
      check(RESET, all_live && tile_live_cycles >= 1, "a port opened before the farthest tile left reset");
  end

  always @(negedge rst_n) begin
    #0.01;
    check(RESET, in_ready === 1'b0 && out_valid === 1'b0, "in_ready or out_valid did not fall with rst_n");
  end

  // PHASES
  // Progress is any accepted beat, output beat or step. A stream that makes
  // none for STALL_LIMIT cycles has hung.
  localparam int STALL_LIMIT = 5000;

  function automatic longint progress();
    return longint'(send_index) + received + port_steps[0];
  endfunction

  task automatic wait_drained(input string phase);
    int quiet;
    int stalled;
    longint last;
    quiet = 0;
    stalled = 0;
    last = progress();
    while (quiet < 400) begin
      @(posedge clk);
      if (send_index == stream_size && received == output_count && port_steps[0] == step_count)
        quiet++;
      else
        quiet = 0;
      stalled = (progress() == last) ? stalled + 1 : 0;
      last = progress();
      if (stalled > STALL_LIMIT) begin
        check(STEPS, 1'b0, {phase, ": stream hung"});
        break;
      end
    end
    for (int i = 0; i < NUM_TILES; i++) begin
      check(STEPS, port_steps[i] == step_count,
            $sformatf("%s: tile %0d took %0d steps, expected %0d", phase, i, port_steps[i], step_count));
      check(PARAMS, port_params[i] == param_count,
            $sformatf("%s: tile %0d took %0d parameter writes, expected %0d", phase, i, port_params[i], param_count));
    end
    check(OUTPUTS, received == output_count,
          $sformatf("%s: %0d output beats, expected %0d", phase, received, output_count));
    $display("%s: %0d beats, %0d steps, %0d parameter writes, %0d output beats, latency %0d to %0d",
             phase, stream_size, step_count, param_count, received, latency_min, latency_max);
  endtask

  task automatic restart_latency();
    latency_min = 1 << 30;
    latency_max = 0;
  endtask

  task automatic restart_counts();
    received = 0;
    release_count = 0;
    restart_latency();
    for (int i = 0; i < NUM_TILES; i++) begin
      port_steps[i] = 0;
      port_params[i] = 0;
    end
  endtask

  // After a short pulse the tiles enter reset only after rst_n is back
  // high, and steps before that still count for the old stream. The new
  // stream starts once every tile is in reset.
  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    source_on = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    wait (tile_live === {NUM_TILES{1'b0}});
    @(posedge clk);
    #0.2;
    reference_reset();
    restart_counts();
    source_on = 1'b1;
  endtask

  initial begin
    random_state = 32'h2545f491 ^ seed;
    rst_n = 1'b0;
    source_on = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    reference_reset();
    restart_counts();
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // Phase 1: random gaps and back-pressure, rewrites around the 16th
    // step, a sector cut short, two flushes in a row and a load on empty steps.
    valid_percent = 70;
    ready_percent = 60;
    add_set(3);
    add_set(39);
    add_config(240, 300);
    add_config(241, 20);
    add_data(15, 3);
    add_config(18, 64'h0123456789abcdef);
    add_data(1, 3);
    add_config(19, 64'hfedcba9876543210);
    add_data(284, 3);
    add_data(100, 45);
    add_config(242, 0);
    add_config(242, 0);
    add_data(10, 3);
    add_config(242, 0);
    wait_drained("phase 1");

    // Phase 2: full speed, lengths below the minimum and above it.
    // Configuration beats would leave a cycle without a step, so the run
    // holds data beats only, over five sectors and their loads.
    valid_percent = 100;
    ready_percent = 100;
    restart_latency();
    add_config(240, 100);
    repeat (40) @(posedge clk);
    begin : full_speed
      longint first_cycle;
      longint last_cycle;
      int data_steps;
      int start_step;
      start_step = step_count;
      add_data(1300, 39);
      add_config(242, 0);
      first_cycle = cycle;
      data_steps = 0;
      while (port_steps[0] < step_count && cycle < first_cycle + 4 * STALL_LIMIT) begin
        @(posedge clk);
        if (dut.g_lane[0].tile_advance === 1'b1 && dut.g_lane[0].tile_tag[1] === 1'b0) begin
          if (data_steps == 0)
            first_cycle = cycle;
          last_cycle = cycle;
          data_steps++;
        end
      end
      check(THROUGHPUT, data_steps == 1300 && last_cycle - first_cycle + 1 == data_steps,
            $sformatf("%0d data steps took %0d cycles", data_steps, last_cycle - first_cycle + 1));
      $display("phase 2: %0d data steps in %0d cycles", data_steps, last_cycle - first_cycle + 1);
    end
    wait_drained("phase 2");
    check(LATENCY, latency_max <= MAX_LATENCY && latency_min == latency_max
                   && (expected_latency == 0 || latency_max == expected_latency),
          $sformatf("latency %0d to %0d", latency_min, latency_max));

    // Phase 3: gaps in the input with out_ready high, where every beat
    // leaves exactly seven cycles after the advance that released it.
    valid_percent = 40;
    ready_percent = 100;
    add_data(400, 39);
    add_config(242, 0);
    wait_drained("phase 3");

    // Phase 4: a reset in the middle of a stream with beats in every stage.
    valid_percent = 90;
    ready_percent = 50;
    add_data(500, 3);
    repeat (420) @(posedge clk);
    apply_reset(reset_cycles);

    // Phase 5: after the reset the registers are back at 4096 and 16 and
    // the store still holds set 39.
    valid_percent = 80;
    ready_percent = 80;
    add_data(300, 39);
    add_config(242, 0);
    wait_drained("phase 5");

    for (int g = 0; g < GROUPS; g++)
      $display("%s: %0d checks, %0d failed", group_name[g], group_checks[g], group_errors[g]);
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int g = 0; g < GROUPS; g++)
        if (group_errors[g] == 0 && group_checks[g] > 0)
          passed++;
        else
          failed++;
      $display("smoke: %0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
