`timescale 1ns/1ps

module banjul_det_tb;

  // The design runs at its default tile count. Widths and the compare follow
  // NUM_TILES, so a copy with another count, set on the instance too, runs
  // at 5 to 7 tiles on the same vectors.
  localparam int NUM_TILES = 8;
  localparam int DATA_WIDTH = (13 * NUM_TILES > 72) ? 13 * NUM_TILES : 72;
  localparam int LLR_WIDTH = 6 * NUM_TILES;
  localparam int SCAN_WIDTH = 8 * (NUM_TILES + 1);
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int MAX_LATENCY = 280;
  localparam int RESET_CYCLES = 16;       // minimum rst_n low time
  localparam int RESET_AFTER_DATA = 1000; // data beats taken before the reset of reset_pre
  localparam int REOPEN_EDGE = 7;         // first edge that takes a beat, counted from the release
  localparam int PORT_LATENCY = 274;      // take to transfer in a steady stream
  localparam int POWER_ON_RESET_CYCLES = 20;
  localparam int STALL_LIMIT = 4000;
  localparam int QUIET_CYCLES = 400;
  localparam int IDLE_CYCLES = 40;        // quiet ports before and after a reset alone
  localparam int STALL_AFTER_LLR = 100;
  localparam int STALL_SETTLE = 30;       // cycles of in_ready low before the stalled reset
  localparam int LEAVING_AFTER_LLR = 100;
  localparam int PRESSURE_CYCLES = 12;
  localparam int DRAIN_PRESSURE_DELAY = 100;
  localparam int DRAIN_PRESSURE_CYCLES = 40;
  localparam int DRAIN_TRICKLE_STEPS = 40; // last steps of a drain under a trickle of out_ready
  localparam int SLOW_TRICKLE_PERIOD = 32; // the trickle once a drain's LLRs are all dropped
  localparam int TAIL_BEATS = 2;          // beats behind a flush that the port takes under the trickle
  localparam int TRICKLE_AHEAD = 30;      // beats before the starved write that the trickle starts
  localparam int TRICKLE_PERIOD = 8;      // cycles from one out_ready pulse to the next
  localparam logic [7:0] STARVED_ADDRESS = 8'd254;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int ERROR_LIMIT = 20;
  localparam int STEADY_HEAD = 64;        // outputs skipped at the start of a data run
  localparam int STEADY_TAIL = 352;       // 256 steps, the tile pipeline and a margin
  localparam int STEADY_MINIMUM = 256;
  localparam real GBPS_PER_TILE = 1.2;

  // Port rules
  localparam int CREDITS = 8;
  localparam int DRAIN_STEPS = 288;
  localparam int LOAD_STEP = 16;
  localparam int LOAD_HOLD = 6;
  localparam int TILE_RELEASE = 266;      // steps from a step's advance to the advance that releases its LLR
  localparam int RETURN_CYCLES = 6;       // advance to the merger
  localparam int MIN_LENGTH = 256;
  localparam int DRAIN_DROPPED = DRAIN_STEPS - TILE_RELEASE;  // last steps of a drain, which release only empty steps
  localparam int RESET_LENGTH = 4096;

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

  // PHASES
  // A run sends one stream a phase. Every phase but the last ends in a
  // reset of the kind named, and the next phase's stream follows it.
  typedef enum int {
    END_DRAINED,      // every LLR out, then the run ends
    RESET_IDLE,       // every LLR out and the ports quiet, a reset alone
    RESET_QUIET,      // the same after QUIET_CYCLES, between the tests of a list
    RESET_INPUT,      // a beat offered and taken as rst_n falls
    RESET_STALLED,    // out_valid held high by out_ready low, tiles stopped
    RESET_LEAVING,    // LLRs leaving during the drain, in_valid low
    RESET_WRITTEN,    // a store write taken at the edge before rst_n falls
    RESET_LOADING     // a store write held by the set loader
  } phase_end_t;

  typedef enum int {
    SINK_PLAIN,       // ready, or random drops with a seed
    SINK_PRESSURE,    // low on the first LLR beat, on the last before each flush and inside each drain
    SINK_TRICKLE,     // single ready cycles around the write to STARVED_ADDRESS
    SINK_EDGES,       // low from two data beats ahead of each configuration beat behind data, inside each
                      // drain, and single ready cycles from each drain's last steps to the beats behind it
    SINK_EDGES_SLOW   // the same, with rarer ready cycles once a drain's LLRs are all dropped
  } sink_t;

  localparam int MAX_PHASES = 12;

  string      phase_case [0:MAX_PHASES-1];
  phase_end_t phase_end [0:MAX_PHASES-1];
  sink_t      phase_sink [0:MAX_PHASES-1];
  bit         phase_latency [0:MAX_PHASES-1];   // every LLR beat within MAX_LATENCY of its data beat
  bit         phase_pause [0:MAX_PHASES-1];     // IDLE_CYCLES without a beat ahead of the first data beat
  int         phase_count;
  int         phase;

  function automatic bit edges_sink();
    return phase_sink[phase] == SINK_EDGES || phase_sink[phase] == SINK_EDGES_SLOW;
  endfunction

  task automatic add_phase(input string name, input phase_end_t ending, input sink_t sink,
                           input bit latency = 1'b0, input bit pause = 1'b0);
    if (phase_count == MAX_PHASES) begin
      $display("BENCH FAIL: more than %0d phases in test %0s", MAX_PHASES, test);
      $finish;
    end
    phase_case[phase_count] = name;
    phase_end[phase_count] = ending;
    phase_sink[phase_count] = sink;
    phase_latency[phase_count] = latency;
    phase_pause[phase_count] = pause;
    phase_count = phase_count + 1;
  endtask

  // A test list such as "drain,behind_flush" runs the tests in turn, each
  // but the last ending in a reset alone.
  task automatic plan_phases();
    int start;
    phase_count = 0;
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test.getc(i) == ",") begin
        if (phase_count > 0)
          phase_end[phase_count - 1] = RESET_QUIET;
        plan_test(test.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task automatic plan_test(input string name);
    case (name)
      "reset": begin
        add_phase("reset_pre", RESET_INPUT, SINK_PLAIN);
        add_phase("reset_post", RESET_IDLE, SINK_PLAIN);
        add_phase("reset_stall", RESET_STALLED, SINK_PLAIN);
        add_phase("reset_drain", RESET_LEAVING, SINK_PLAIN);
        add_phase("reset_write", RESET_WRITTEN, SINK_PLAIN);
        add_phase("reset_kept", RESET_IDLE, SINK_PLAIN);
        add_phase("reset_held", RESET_LOADING, SINK_PLAIN);
        add_phase("reset_last", END_DRAINED, SINK_PLAIN);
      end
      "drain": begin
        add_phase("drain", RESET_IDLE, SINK_PLAIN, 1'b1);
        add_phase("drain", END_DRAINED, SINK_PRESSURE);
      end
      "between_sectors": begin
        add_phase("between_sectors", RESET_IDLE, SINK_PLAIN, 1'b1, 1'b1);
        add_phase("between_kinds", RESET_IDLE, SINK_PLAIN, 1'b1);
        add_phase("between_kinds", RESET_IDLE, SINK_EDGES);
        add_phase("between_kinds", END_DRAINED, SINK_EDGES_SLOW);
      end
      "behind_flush": begin
        add_phase("behind_flush", RESET_IDLE, SINK_PLAIN, 1'b1);
        add_phase("behind_flush", RESET_IDLE, SINK_EDGES);
        add_phase("behind_flush", END_DRAINED, SINK_EDGES_SLOW);
      end
      "config": begin
        add_phase("config", RESET_IDLE, SINK_PLAIN);
        add_phase("config_hold", END_DRAINED, SINK_TRICKLE);
      end
      default:
        add_phase(name, END_DRAINED, SINK_PLAIN);
    endcase
  endtask

  // VECTORS
  logic [111:0] beats [0:BEAT_DEPTH-1];
  logic [51:0]  llrs [0:BEAT_DEPTH-1];
  bit           flush_ends [0:BEAT_DEPTH-1];   // LLR beat of the last data beat before a flush
  int           beat_count;
  int           llr_count;
  int           starved_index;                // beat index of the write to STARVED_ADDRESS
  int           first_data_index;             // beat index of the first data beat
  int           config_after_data;            // configuration beats other than a flush right behind a data beat
  int           beats_behind_flush;           // flushes with a beat behind them
  int           config_behind_flush;          // flushes with a configuration beat behind them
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

  function automatic int find_end_beats();
    for (int i = 0; i < BEAT_DEPTH; i++)
      if (beats[i][111] === 1'b1)
        return i;
    return -1;
  endfunction

  function automatic int find_end_llr();
    for (int i = 0; i < BEAT_DEPTH; i++)
      if (llrs[i][51] === 1'b1)
        return i;
    return -1;
  endfunction

  function automatic bit is_flush(input logic [111:0] word);
    return word[110] && word[71:64] == 8'd242;
  endfunction

  task automatic load_case(input string name);
    string beats_file;
    string llr_file;
    int data_beats;
    beats_file = $sformatf("tests/cases/%0s.beats.hex", name);
    llr_file = $sformatf("tests/cases/%0s.llr.hex", name);
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats[i] = '0;
      llrs[i] = '0;
      flush_ends[i] = 1'b0;
    end
    $readmemh(beats_file, beats);
    $readmemh(llr_file, llrs);
    beat_count = find_end_beats();
    llr_count = find_end_llr();
    if (beat_count < 0) begin
      $display("BENCH FAIL: %0s has no end marker", beats_file);
      $finish;
    end
    if (llr_count < 0) begin
      $display("BENCH FAIL: %0s has no end marker", llr_file);
      $finish;
    end
    data_beats = 0;
    starved_index = -1;
    first_data_index = -1;
    config_after_data = 0;
    beats_behind_flush = 0;
    config_behind_flush = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][110] && beats[i][71:64] == STARVED_ADDRESS && starved_index < 0)
        starved_index = i;
      if (!beats[i][110] && first_data_index < 0)
        first_data_index = i;
      if (!beats[i][110])
        data_beats = data_beats + 1;
      else if (is_flush(beats[i]) && data_beats > 0)
        flush_ends[data_beats - 1] = 1'b1;
      if (i > 0 && beats[i][110] && !is_flush(beats[i]) && !beats[i-1][110])
        config_after_data = config_after_data + 1;
      if (i > 0 && is_flush(beats[i-1]))
        beats_behind_flush = beats_behind_flush + 1;
      if (i > 0 && is_flush(beats[i-1]) && beats[i][110] && !is_flush(beats[i]))
        config_behind_flush = config_behind_flush + 1;
    end
    $display("case %0s: %0d beats, %0d data beats, %0d LLR beats", name, beat_count, data_beats, llr_count);
  endtask

  // RUN STATE
  longint last_progress;
  int     beat_index;       // next beat of the phase's stream
  int     data_index;       // data beats accepted in the phase
  bit     offering;
  bit     source_paused;
  int     gap_left;
  int     out_index;        // LLR beats received in the phase
  bit     in_reset;         // from the fall of rst_n until the ports reopen
  bit     started;          // power-on reset has fallen
  bit     sink_always_ready;
  bit     sink_stalled;
  bit     reset_low_last_edge;
  longint release_edge;     // first rising edge with rst_n high
  bit     through_reset;    // the phase's first beat was offered through the reset
  int     first_data_edge;  // edge after the release that took the phase's first data beat
  int     drop_left;
  int     ready_left;
  int     pressure_left;
  int     pressed_index;
  int     edge_index;       // beat index whose offer started the last edge window
  bit     drain_tail;       // the trickle over a drain's last steps is on
  int     tail_until;       // beat index that ends it
  int     flush_timer;
  int     pressure_windows;
  int     trickle_cycles;
  int     phase_writes_no_credit;   // model_writes_no_credit as the phase began
  longint phase_config_credit_waits;
  longint phase_flush_credit_waits;
  longint phase_closed_credit_waits;
  longint phase_open_drain_waits;
  longint phase_drain_end_waits;
  longint phase_config_in_drain;
  int     latency_peak;     // largest latency of the phase, and its LLR beat
  int     latency_peak_beat;
  logic   held_valid;
  logic [LLR_WIDTH-1:0] held_llr;

  initial begin
    cycle = 0;
    last_progress = 0;
    beat_index = 0;
    data_index = 0;
    offering = 1'b0;
    source_paused = 1'b0;
    gap_left = 0;
    out_index = 0;
    in_reset = 1'b0;
    started = 1'b0;
    sink_always_ready = 1'b0;
    sink_stalled = 1'b0;
    reset_low_last_edge = 1'b0;
    release_edge = 0;
    through_reset = 1'b0;
    first_data_edge = -1;
    drop_left = 0;
    ready_left = 0;
    pressure_left = 0;
    pressed_index = -1;
    edge_index = -1;
    drain_tail = 1'b0;
    tail_until = 0;
    flush_timer = 0;
    pressure_windows = 0;
    trickle_cycles = 0;
    phase_writes_no_credit = 0;
    phase_config_credit_waits = 0;
    phase_flush_credit_waits = 0;
    phase_closed_credit_waits = 0;
    phase_open_drain_waits = 0;
    phase_drain_end_waits = 0;
    phase_config_in_drain = 0;
    latency_peak = 0;
    latency_peak_beat = 0;
    held_valid = 1'b0;
    held_llr = '0;
    beat_count = 0;
    llr_count = 0;
  end

  // PORT MODEL
  // Cycle model of the reset edges, the input buffer, steps and credits,
  // the drain, the set loader's hold and the merger, built from the port
  // rules alone. Its in_ready and out_valid must equal the DUT's at every
  // edge. Beats are kept whole, so the model still knows a beat's kind when
  // the hub handles it after a reset has loaded the next phase.
  bit           model_sync_1;
  bit           model_sync;
  bit           model_root;
  bit           model_tree;
  bit           model_hub;            // hub out of reset in this cycle
  int           model_count;
  logic [111:0] model_buffer [0:1];
  bit           model_ready;
  bit           model_flush_taken;    // the port took a flush, and its drain has not reached its 287th step
  int           model_credits;
  int           model_drain;          // empty steps of the drain still to come
  bit           model_first;
  bit           model_between;        // between sectors
  int           model_left;
  int           model_length;
  bit           model_armed;
  int           model_load_steps;
  int           model_hold;
  longint       model_steps;
  bit           model_step_data [0:TILE_RELEASE-1];
  bit           model_return [0:RETURN_CYCLES-1];
  bit           model_return_valid [0:RETURN_CYCLES-1];
  int           model_rows;
  bit           model_skid;
  bit           model_port;

  // figures of what the model saw
  longint model_cycles;
  longint model_held_cycles;
  longint model_credit_waits;
  longint model_skid_cycles;
  int     model_rows_max;
  int     model_writes_no_credit;
  int     model_flush_in_load;
  int     model_held_lost;
  int     model_config_steps;         // configuration beats taken with an empty step
  longint model_config_credit_waits;
  longint model_flush_credit_waits;
  longint model_closed_offers;        // a beat offered to a port closed behind a flush
  longint model_closed_credit_waits;  // the same, while the drain waits for a credit
  longint model_open_drain_waits;     // the port open while the drain's last step waits for a credit
  longint model_drain_end_waits;      // the drain's 287th step waits for a credit
  longint model_config_in_drain;      // a configuration beat at the head while a drain runs

  initial begin
    model_sync_1 = 1'b0;
    model_sync = 1'b0;
    model_root = 1'b0;
    model_tree = 1'b0;
    model_hub = 1'b0;
    model_reset_hub();
    model_cycles = 0;
    model_held_cycles = 0;
    model_credit_waits = 0;
    model_skid_cycles = 0;
    model_rows_max = 0;
    model_writes_no_credit = 0;
    model_flush_in_load = 0;
    model_held_lost = 0;
    model_config_steps = 0;
    model_config_credit_waits = 0;
    model_flush_credit_waits = 0;
    model_closed_offers = 0;
    model_closed_credit_waits = 0;
    model_open_drain_waits = 0;
    model_drain_end_waits = 0;
    model_config_in_drain = 0;
  end

  task automatic model_reset_hub();
    if (model_hold > 0 && model_count > 0 && model_buffer[0][110] && !is_flush(model_buffer[0]))
      model_held_lost = model_held_lost + 1;
    model_count = 0;
    model_ready = 1'b0;
    model_flush_taken = 1'b0;
    model_credits = CREDITS;
    model_drain = 0;
    model_first = 1'b1;
    model_between = 1'b0;
    model_left = 0;
    model_length = RESET_LENGTH;
    model_armed = 1'b0;
    model_load_steps = 0;
    model_hold = 0;
    model_steps = 0;
    for (int i = 0; i < RETURN_CYCLES; i++) begin
      model_return[i] = 1'b0;
      model_return_valid[i] = 1'b0;
    end
    model_rows = 0;
    model_skid = 1'b0;
    model_port = 1'b0;
  endtask

  task automatic model_edge(input bit accept, input logic [111:0] word);
    bit sync_now;
    bit head_valid;
    bit head_config;
    bit head_flush;
    bit draining;
    bit flush_here;
    bit config_step;
    bit drain_ending;
    bit step_ready;
    bit advance;
    bit empty_step;
    bit data_step;
    bit take;
    bit first_step;
    bit load_start;
    bit release_valid;
    bit arriving;
    bit keep;
    bit drop;
    bit offer;
    bit row_pop;
    bit push;
    bit port_free;
    bit waiting;
    logic [111:0] head;

    // Reset edges
    if (rst_n !== 1'b1) begin
      model_sync_1 = 1'b0;
      model_sync = 1'b0;
    end
    sync_now = model_sync;

    // Ports in this cycle
    model_cycles = model_cycles + 1;
    if (in_ready !== (model_ready & sync_now))
      fail($sformatf("in_ready %b, the port rules give %b", in_ready, model_ready & sync_now));
    if (out_valid !== (model_port & sync_now))
      fail($sformatf("out_valid %b, the port rules give %b", out_valid, model_port & sync_now));

    // Head of the input buffer
    head = model_buffer[0];
    head_valid = model_count > 0;
    head_config = head_valid && head[110];
    head_flush = head_config && is_flush(head);
    draining = model_drain != 0;
    flush_here = head_flush && !draining;
    config_step = head_config && !head_flush && !draining && model_between;
    step_ready = draining || flush_here || config_step || (head_valid && !head_config);
    advance = model_hub && step_ready && model_credits > 0;
    empty_step = draining || flush_here || config_step;
    data_step = advance && !empty_step;
    take = model_hub && head_config && !draining && (head_flush || model_between ? advance : model_hold == 0);
    drain_ending = advance && model_drain == 2;   // the 287th empty step, one left behind it
    first_step = data_step && model_first;
    load_start = advance && model_armed && !first_step && model_load_steps == LOAD_STEP - 1;
    release_valid = model_steps >= TILE_RELEASE && model_step_data[model_steps % TILE_RELEASE];

    // Merger
    arriving = model_return[RETURN_CYCLES-1];
    keep = arriving && model_return_valid[RETURN_CYCLES-1];
    drop = arriving && !model_return_valid[RETURN_CYCLES-1];
    offer = !model_skid && (model_rows > 0 || keep);
    row_pop = !model_skid && model_rows > 0;
    push = keep && !(!model_skid && model_rows == 0);
    port_free = !model_port || (out_ready === 1'b1 && sync_now);
    waiting = model_skid || offer;

    if (model_hub) begin
      if (head_config && !head_flush && !draining && model_hold > 0)
        model_held_cycles = model_held_cycles + 1;
      if (step_ready && model_credits == 0)
        model_credit_waits = model_credit_waits + 1;
      if (take && !head_flush && model_credits == 0)
        model_writes_no_credit = model_writes_no_credit + 1;
      if (take && head_flush && model_hold > 0)
        model_flush_in_load = model_flush_in_load + 1;
      if (model_skid)
        model_skid_cycles = model_skid_cycles + 1;
      if (take && config_step)
        model_config_steps = model_config_steps + 1;
      if (config_step && model_credits == 0)
        model_config_credit_waits = model_config_credit_waits + 1;
      if (flush_here && model_credits == 0)
        model_flush_credit_waits = model_flush_credit_waits + 1;
      if (in_valid === 1'b1 && model_flush_taken && sync_now) begin
        model_closed_offers = model_closed_offers + 1;
        if (draining && model_credits == 0)
          model_closed_credit_waits = model_closed_credit_waits + 1;
      end
      if (model_ready && sync_now && draining && model_credits == 0)
        model_open_drain_waits = model_open_drain_waits + 1;
      if (model_drain == 2 && model_credits == 0)
        model_drain_end_waits = model_drain_end_waits + 1;
      if (head_config && draining)
        model_config_in_drain = model_config_in_drain + 1;
    end

    // State after the edge
    if (!model_hub) begin
      model_reset_hub();
    end else begin
      if (data_step || take) begin
        model_buffer[0] = model_buffer[1];
        model_count = model_count - 1;
      end
      if (accept) begin
        model_buffer[model_count] = word;
        model_count = model_count + 1;
      end
      model_flush_taken = (accept && is_flush(word)) || (model_flush_taken && !drain_ending);
      model_ready = model_count < 2 && !model_flush_taken;

      model_credits = model_credits - int'(advance) + int'(offer) + int'(drop);

      if (take && head_flush)
        model_drain = DRAIN_STEPS - 1;
      else if (advance && draining)
        model_drain = model_drain - 1;

      if (take && head_flush) begin
        model_first = 1'b1;
        model_between = 1'b0;
      end else if (data_step) begin
        model_left = model_first ? model_length - 1 : model_left - 1;
        model_first = !model_first && model_left == 0;
        model_between = model_first;
      end
      if (take && head[110] && head[71:64] == 8'd240)
        model_length = head[15:0] < MIN_LENGTH ? MIN_LENGTH : int'(head[15:0]);

      if (first_step) begin
        model_armed = 1'b1;
        model_load_steps = 1;
      end else if (advance && model_armed) begin
        model_armed = !load_start;
        model_load_steps = model_load_steps + 1;
      end
      if (load_start)
        model_hold = LOAD_HOLD;
      else if (model_hold > 0)
        model_hold = model_hold - 1;

      for (int i = RETURN_CYCLES - 1; i > 0; i--) begin
        model_return[i] = model_return[i-1];
        model_return_valid[i] = model_return_valid[i-1];
      end
      model_return[0] = advance;
      model_return_valid[0] = release_valid;
      if (advance) begin
        model_step_data[model_steps % TILE_RELEASE] = data_step;
        model_steps = model_steps + 1;
      end

      model_rows = model_rows + int'(push) - int'(row_pop);
      if (model_rows > model_rows_max)
        model_rows_max = model_rows;
      if (port_free)
        model_port = waiting;
      model_skid = !port_free && waiting;
    end

    model_hub = model_tree;
    model_tree = model_root;
    model_root = sync_now;
    if (rst_n === 1'b1) begin
      model_sync = model_sync_1;
      model_sync_1 = 1'b1;
    end
  endtask

  // HANDSHAKE MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started) begin
      if ($isunknown(in_ready))
        fail("in_ready unknown");
      if ($isunknown(out_valid))
        fail("out_valid unknown");
      model_edge(in_valid === 1'b1 && in_ready === 1'b1, beats[beat_index]);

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
        word = beats[beat_index];
        if (in_reset)
          fail($sformatf("beat %0d accepted while in reset", beat_index));
        if (!word[110]) begin
          accept_cycle[data_index] = int'(cycle);
          if (data_index == 0)
            first_data_edge = int'(cycle - release_edge + 1);
          data_index = data_index + 1;
        end else if (is_flush(word)) begin
          flush_timer = DRAIN_PRESSURE_DELAY;
          tail_until = beat_index + 1 + TAIL_BEATS;
        end
        beat_index = beat_index + 1;
        offering = 1'b0;
        last_progress = cycle;
        if (phase_pause[phase] && beat_index == first_data_index)
          gap_left = IDLE_CYCLES;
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
        if (out_index >= llr_count)
          fail($sformatf("output beat %0d beyond the %0d expected: %h", out_index, llr_count, out_llr));
        else if (out_llr !== llrs[out_index][LLR_WIDTH-1:0])
          report_mismatch();
        if (out_index == 0 && through_reset && first_data_edge == REOPEN_EDGE) begin
          if (cycle - release_edge + 1 != REOPEN_EDGE + PORT_LATENCY)
            fail($sformatf("first LLR beat after the reset left at edge %0d, not at edge %0d",
                           cycle - release_edge + 1, REOPEN_EDGE + PORT_LATENCY));
          else
            $display("first LLR beat after the reset left at edge %0d", cycle - release_edge + 1);
        end
        if (out_index < BEAT_DEPTH)
          transfer_cycle[out_index] = int'(cycle);
        if (phase_latency[phase] && !random_timing && out_index < data_index)
          check_latency(out_index);
        out_index = out_index + 1;
        last_progress = cycle;
      end
    end
  end

  task automatic report_mismatch();
    logic [LLR_WIDTH-1:0] expected;
    string lanes;
    expected = llrs[out_index][LLR_WIDTH-1:0];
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
    if (!offering && !source_paused && beat_index < beat_count) begin
      if (gap_left > 0)
        gap_left = gap_left - 1;
      else
        offering = 1'b1;
    end
    if (offering) begin
      logic [111:0] word;
      word = beats[beat_index];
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

    // Pressure: low inside each drain, and with SINK_PRESSURE also on the
    // first LLR beat and on the last one before each flush
    if ((phase_sink[phase] == SINK_PRESSURE || edges_sink()) && pressure_left == 0) begin
      if (flush_timer > 0) begin
        flush_timer = flush_timer - 1;
        if (flush_timer == 0) begin
          pressure_left = DRAIN_PRESSURE_CYCLES;
          pressure_windows = pressure_windows + 1;
        end
      end
      if (phase_sink[phase] == SINK_PRESSURE && out_valid === 1'b1 && out_index != pressed_index
          && (out_index == 0 || flush_ends[out_index])) begin
        pressed_index = out_index;
        pressure_left = PRESSURE_CYCLES;
        pressure_windows = pressure_windows + 1;
      end
    end

    // Edges: low from the offer of the data beat two ahead of a configuration
    // beat, so that the last credit goes as that beat reaches the head
    if (edges_sink() && pressure_left == 0 && offering && beat_index != edge_index
        && beat_index + 2 < beat_count && !beats[beat_index][110] && !beats[beat_index + 1][110]
        && beats[beat_index + 2][110]) begin
      edge_index = beat_index;
      pressure_left = PRESSURE_CYCLES;
      pressure_windows = pressure_windows + 1;
    end

    // Drain tail: the credits go back one by one while the drain's last
    // steps and the port's reopening wait for them
    if (edges_sink()) begin
      if (model_drain > 0 && model_drain <= DRAIN_TRICKLE_STEPS)
        drain_tail = 1'b1;
      else if (model_drain == 0 && (beat_index >= tail_until || beat_index >= beat_count))
        drain_tail = 1'b0;
    end

    if (sink_stalled) begin
      out_ready = 1'b0;
    end else if (pressure_left > 0) begin
      pressure_left = pressure_left - 1;
      out_ready = 1'b0;
    end else if (phase_sink[phase] == SINK_TRICKLE && starved_index >= 0 && beat_index >= starved_index - TRICKLE_AHEAD
                 && beat_index <= starved_index + 2) begin
      trickle_cycles = trickle_cycles + 1;
      out_ready = trickle_cycles % TRICKLE_PERIOD == 0;
    end else if (drain_tail) begin
      trickle_cycles = trickle_cycles + 1;
      out_ready = trickle_cycles % (phase_sink[phase] == SINK_EDGES_SLOW && model_drain <= DRAIN_DROPPED
                                    ? SLOW_TRICKLE_PERIOD : TRICKLE_PERIOD) == 0;
    end else if (!random_timing || sink_always_ready) begin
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
        $display("BENCH FAIL: no handshake for %0d cycles in phase %0d; beat %0d of %0d sent, LLR beat %0d of %0d received",
                 STALL_LIMIT, phase, beat_index, beat_count, out_index, llr_count);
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

  // rst_n falls now and stays low across exactly RESET_CYCLES rising edges.
  // The next phase's stream replaces this one at the fall. Its first beat is
  // offered through the reset, unless the reset stands alone.
  task automatic reset_into_next_phase(input string what, input bit alone);
    $display("reset at cycle %0d, %0s: phase %0d, %0d of %0d beats sent, %0d of %0d LLR beats out", cycle, what,
             phase, beat_index, beat_count, out_index, llr_count);
    rst_n = 1'b0;
    in_reset = 1'b1;
    check_sink();
    phase = phase + 1;
    load_case(phase_case[phase]);
    beat_index = 0;
    data_index = 0;
    out_index = 0;
    first_data_edge = -1;
    pressed_index = -1;
    edge_index = -1;
    drain_tail = 1'b0;
    tail_until = 0;
    flush_timer = 0;
    pressure_windows = 0;
    trickle_cycles = 0;
    phase_writes_no_credit = model_writes_no_credit;
    phase_config_credit_waits = model_config_credit_waits;
    phase_flush_credit_waits = model_flush_credit_waits;
    phase_closed_credit_waits = model_closed_credit_waits;
    phase_open_drain_waits = model_open_drain_waits;
    phase_drain_end_waits = model_drain_end_waits;
    phase_config_in_drain = model_config_in_drain;
    latency_peak = 0;
    latency_peak_beat = 0;
    held_valid = 1'b0;
    gap_left = 0;
    sink_always_ready = 1'b0;
    sink_stalled = 1'b0;
    through_reset = !alone;
    offering = !alone && beat_count > 0;
    source_paused = alone;
    check_ports_closed(what);
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.75);
    rst_n = 1'b1;
    wait (!in_reset);
    $display("ports reopened at cycle %0d", cycle);
    if (!alone && beat_index != 1)
      fail("the beat offered through the reset was not taken as the ports reopened");
    if (alone) begin
      repeat (IDLE_CYCLES) @(posedge clk);
      source_paused = 1'b0;
    end
  endtask

  task automatic wait_drained();
    wait (beat_index == beat_count);
    sink_always_ready = 1'b1;
    wait (out_index >= llr_count);
  endtask

  // The directed sinks must have done what they are for.
  task automatic check_sink();
    if (phase_sink[phase] == SINK_PRESSURE)
      $display("phase %0d: %0d back-pressure windows", phase, pressure_windows);
    if (phase_sink[phase] == SINK_TRICKLE) begin
      $display("phase %0d: %0d cycles of trickle, %0d configuration writes without a credit", phase, trickle_cycles,
               model_writes_no_credit - phase_writes_no_credit);
      if (model_writes_no_credit == phase_writes_no_credit)
        fail("no configuration beat reached the head with no credit left");
    end
    if (edges_sink()) begin
      $display("phase %0d: %0d back-pressure windows, %0d cycles of trickle, %0d configuration writes without a credit, %0d cycles with a configuration beat at the head in a drain; cycles waiting for a credit: %0d with a configuration beat between sectors, %0d with a flush, %0d with a beat offered behind a flush in its drain, %0d with the drain's 287th step, %0d with the port open before the 288th",
               phase, pressure_windows, trickle_cycles, model_writes_no_credit - phase_writes_no_credit,
               model_config_in_drain - phase_config_in_drain,
               model_config_credit_waits - phase_config_credit_waits,
               model_flush_credit_waits - phase_flush_credit_waits,
               model_closed_credit_waits - phase_closed_credit_waits,
               model_drain_end_waits - phase_drain_end_waits, model_open_drain_waits - phase_open_drain_waits);
      if (config_after_data > 0 && model_config_credit_waits == phase_config_credit_waits)
        fail("no configuration beat between sectors waited for a credit");
      if (model_flush_credit_waits == phase_flush_credit_waits)
        fail("no flush waited for a credit");
      if (beats_behind_flush > 0 && model_closed_credit_waits == phase_closed_credit_waits)
        fail("no beat was offered behind a flush while its drain waited for a credit");
      if (phase_sink[phase] == SINK_EDGES && beats_behind_flush > 0 && model_open_drain_waits == phase_open_drain_waits)
        fail("the port never reopened while the drain's last step waited for a credit");
      if (phase_sink[phase] == SINK_EDGES && config_behind_flush > 0 && model_config_in_drain == phase_config_in_drain)
        fail("no configuration beat reached the head before the drain's last step");
      if (phase_sink[phase] == SINK_EDGES_SLOW && model_drain_end_waits == phase_drain_end_waits)
        fail("no drain's 287th step waited for a credit");
      if (phase_sink[phase] == SINK_EDGES_SLOW && config_behind_flush > 0
          && model_writes_no_credit == phase_writes_no_credit)
        fail("no configuration beat behind a drain was written without a credit");
    end
  endtask

  task automatic end_phase();
    case (phase_end[phase])
      END_DRAINED: begin
        wait_drained();
        report_latency();
        repeat (QUIET_CYCLES) @(posedge clk);
        check_sink();
      end

      RESET_IDLE, RESET_QUIET: begin
        wait_drained();
        report_latency();
        repeat (phase_end[phase] == RESET_QUIET ? QUIET_CYCLES : IDLE_CYCLES) @(posedge clk);
        @(negedge clk);
        #(period_ns / 4.0);
        if (in_valid !== 1'b0 || out_valid !== 1'b0)
          fail("reset alone: the ports are not quiet");
        reset_into_next_phase("alone", 1'b1);
      end

      RESET_INPUT: begin
        wait (data_index == RESET_AFTER_DATA);
        @(negedge clk);
        #(period_ns / 4.0);
        if (in_valid !== 1'b1 || in_ready !== 1'b1 || out_valid !== 1'b1 || out_ready !== 1'b1)
          fail($sformatf("input-side reset: in %b/%b out %b/%b, all four must be high", in_valid, in_ready,
                         out_valid, out_ready));
        reset_into_next_phase("mid-traffic, input side", 1'b0);
      end

      RESET_STALLED: begin
        int low_cycles;
        wait (out_index >= STALL_AFTER_LLR);
        sink_stalled = 1'b1;
        low_cycles = 0;
        while (low_cycles < STALL_SETTLE) begin
          @(posedge clk);
          low_cycles = in_ready === 1'b0 ? low_cycles + 1 : 0;
        end
        @(negedge clk);
        #(period_ns / 4.0);
        if (out_valid !== 1'b1 || out_ready !== 1'b0 || in_valid !== 1'b1)
          fail($sformatf("stalled reset: out_valid %b out_ready %b in_valid %b", out_valid, out_ready, in_valid));
        reset_into_next_phase("mid-traffic, output side stalled", 1'b0);
      end

      RESET_LEAVING: begin
        wait (beat_index == beat_count && out_index >= LEAVING_AFTER_LLR);
        @(negedge clk);
        while (out_valid !== 1'b1)
          @(negedge clk);
        #(period_ns / 4.0);
        if (out_valid !== 1'b1 || out_ready !== 1'b1 || in_valid !== 1'b0)
          fail($sformatf("leaving reset: out_valid %b out_ready %b in_valid %b", out_valid, out_ready, in_valid));
        reset_into_next_phase("mid-traffic, output side leaving", 1'b0);
      end

      RESET_WRITTEN: begin
        wait (beat_index == beat_count);
        #(period_ns * 0.3);
        reset_into_next_phase("store write taken at the edge before", 1'b0);
      end

      // The 16th data beat advances in the cycle after the edge that takes
      // it (c), the write behind it waits from c + 1 to c + 6, and rst_n
      // falls in c + 3, so the hub's own reset acts before c + 7.
      RESET_LOADING: begin
        wait (data_index == LOAD_STEP);
        #(period_ns * 3.25);
        reset_into_next_phase("store write held by the set loader", 1'b0);
      end
    endcase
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
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][110]) begin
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
    for (int j = 0; j < llr_count; j++) begin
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
    $display("latency over all %0d data beats: %0d to %0d cycles", llr_count, latency_min,
             latency_max);
    if (steady_min != steady_max)
      fail($sformatf("latency varies from %0d to %0d in the steady window", steady_min, steady_max));
    if (steady_max != PORT_LATENCY)
      fail($sformatf("steady latency %0d cycles, not %0d", steady_max, PORT_LATENCY));
    $display("FIGURE throughput_gbps %0.3f", beats_per_cycle * NUM_TILES * GBPS_PER_TILE);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // LLR beat j against data beat j, as it leaves, in a phase held to the bound
  task automatic check_latency(input int j);
    int latency;
    latency = transfer_cycle[j] - accept_cycle[j];
    if (latency > latency_peak) begin
      latency_peak = latency;
      latency_peak_beat = j;
    end
    if (latency > MAX_LATENCY)
      fail($sformatf("LLR beat %0d took %0d cycles", j, latency));
  endtask

  task automatic report_latency();
    if (phase_latency[phase] && !random_timing)
      $display("%0s: largest latency %0d cycles (beat %0d)", phase_case[phase], latency_peak, latency_peak_beat);
  endtask

  // MAIN
  initial begin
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
    $display("top bench: test %0s seed %0d period %0.3f ns, %0d tiles%0s", test, seed, period_ns, NUM_TILES,
             random_timing ? ", random gaps and drops" : "");

    plan_phases();
    phase = 0;
    load_case(phase_case[0]);
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      accept_cycle[i] = 0;
      transfer_cycle[i] = 0;
    end

    fork
      power_on_reset();
    join_none
    wait (started && !in_reset);
    $display("ports open at cycle %0d", cycle);

    while (phase_end[phase] != END_DRAINED)
      end_phase();
    end_phase();

    if (test == "workload" && !random_timing)
      workload_figures();
    $display("%0d LLR beats matched in the last phase, %0d phases", out_index, phase_count);
    $display("port model: %0d cycles; %0d with a configuration beat held by the set loader, %0d held writes lost in a reset, %0d with a step waiting for a credit, %0d with the skid register full, at most %0d FIFO rows, %0d configuration writes without a credit, %0d flushes in the loader's hold",
             model_cycles, model_held_cycles, model_held_lost, model_credit_waits, model_skid_cycles,
             model_rows_max, model_writes_no_credit, model_flush_in_load);
    $display("port model: %0d configuration beats with an empty step, %0d cycles with a beat offered behind a flush; cycles waiting for a credit: %0d with a configuration beat between sectors, %0d with a flush, %0d with a beat offered behind a flush in its drain, %0d with the drain's 287th step, %0d with the port open before the 288th",
             model_config_steps, model_closed_offers, model_config_credit_waits, model_flush_credit_waits,
             model_closed_credit_waits, model_drain_end_waits, model_open_drain_waits);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
