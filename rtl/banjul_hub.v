// Hub of the top level: input port, configuration, set loading, flow control, reset and merger.
module banjul_hub #(
  parameter NUM_TILES = 8,
  parameter DATA_WIDTH = 104,
  parameter RELEASE_DELAY = 6
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,

  // INPUT STREAM
  input  wire                    in_valid,
  output wire                    in_ready,
  input  wire                    in_cfg,
  input  wire [5:0]              in_zone,
  input  wire [DATA_WIDTH-1:0]   in_data,

  // OUTPUT STREAM
  output wire                    out_valid,
  input  wire                    out_ready,
  output wire [6*NUM_TILES-1:0]  out_llr,

  // OUTGOING SPINE
  output wire                    spine_rst_n,
  output wire                    step_advance,
  output wire [13*NUM_TILES-1:0] step_lanes,
  output wire [1:0]              step_tag,
  output wire                    step_bank,
  output wire                    param_valid,
  output wire                    param_bank,
  output wire [2:0]              param_addr,
  output wire [63:0]             param_data,

  // RETURNING SPINE
  input  wire [6*NUM_TILES-1:0]  return_llr,
  input  wire [NUM_TILES-1:0]    return_valid
);

  localparam BEAT_WIDTH = DATA_WIDTH + 8;
  localparam LANE_WIDTH = 13 * NUM_TILES;
  // A credit comes back as its beat enters the merger's output stage, at the
  // end of the cycle in which it arrives while the skid register is free, so
  // RELEASE_DELAY + 1 rows keep one step a cycle. They are rounded up to 8,
  // one credit each. The output and skid registers hold two beats more
  // without credits, because the rows hand a beat over only to a free skid.
  localparam STORAGE_BITS = 3;
  localparam CREDITS = 1 << STORAGE_BITS;

  localparam [7:0]  LENGTH_ADDRESS = 8'd240;
  localparam [7:0]  SCALE_ADDRESS = 8'd241;
  localparam [7:0]  FLUSH_ADDRESS = 8'd242;
  localparam [7:0]  WEIGHT_ADDRESS = 8'd244;
  localparam [15:0] LENGTH_RESET = 16'd4096;
  localparam [4:0]  SCALE_RESET = 5'd16;
  localparam        WEIGHT_RESET = 1'b0;
  localparam [15:0] LENGTH_MIN = 16'd256;

  // RESET
  wire sync_rst_n;
  wire hub_rst_n;

  banjul_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync_rst_n  (sync_rst_n),
    .spine_rst_n (spine_rst_n),
    .hub_rst_n   (hub_rst_n)
  );

  // INPUT BUFFER
  // The flush decode rides with the beat, so the advance does not wait for
  // an address compare.
  wire in_flush = in_cfg & (in_data[71:64] == FLUSH_ADDRESS);

  wire                  head_valid;
  wire [BEAT_WIDTH-1:0] head_beat;
  wire                  head_pop;
  wire                  drain_ending;

  banjul_input_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_input_buffer (
    .clk          (clk),
    .rst_n        (hub_rst_n),
    .sync_rst_n   (sync_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_beat      ({in_flush, in_cfg, in_zone, in_data}),
    .in_flush     (in_flush),
    .drain_ending (drain_ending),
    .head_valid   (head_valid),
    .head_beat    (head_beat),
    .head_pop     (head_pop)
  );

  // CONFIGURATION DECODER
  wire                  head_flush = head_beat[BEAT_WIDTH-1];
  wire                  head_config = head_beat[BEAT_WIDTH-2];
  wire [5:0]            head_zone = head_beat[DATA_WIDTH+5:DATA_WIDTH];
  wire [DATA_WIDTH-1:0] head_data = head_beat[DATA_WIDTH-1:0];
  wire [7:0]            head_address = head_data[71:64];
  wire [63:0]           head_word = head_data[63:0];

  wire head_length = (head_address == LENGTH_ADDRESS);
  wire head_scale = (head_address == SCALE_ADDRESS);
  wire head_weight = (head_address == WEIGHT_ADDRESS);

  // FLOW CONTROL
  wire config_hold;
  wire credit_return;
  wire credit_drop;
  wire advance;
  wire empty_step;
  wire data_step;
  wire config_take;
  reg  sector_ended;          // a sector's last data beat has advanced, with no data beat or flush since

  banjul_flow_control #(
    .CREDITS     (CREDITS),
    .DRAIN_STEPS (288)
  ) u_flow_control (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .head_valid      (head_valid),
    .head_config     (head_config),
    .head_flush      (head_flush),
    .config_hold     (config_hold),
    .between_sectors (sector_ended),
    .credit_return   (credit_return),
    .credit_drop     (credit_drop),
    .advance         (advance),
    .empty_step      (empty_step),
    .data_step       (data_step),
    .config_take     (config_take),
    .head_pop        (head_pop),
    .drain_ending    (drain_ending)
  );

  // GLOBAL REGISTERS
  // L is kept as the reload value of the sector counter, max(L, 256) - 1.
  reg [15:0] length_reload;
  reg [4:0]  scale_register;
  reg        weight_register;

  wire [15:0] length_written = (head_word[15:0] < LENGTH_MIN) ? LENGTH_MIN : head_word[15:0];

  always @(posedge clk) begin
    if (!hub_rst_n) begin
      length_reload <= LENGTH_RESET - 16'd1;
      scale_register <= SCALE_RESET;
      weight_register <= WEIGHT_RESET;
    end else if (config_take) begin
      if (head_length)
        length_reload <= length_written - 16'd1;
      if (head_scale)
        scale_register <= head_word[4:0];
      if (head_weight)
        weight_register <= head_word[0];
    end
  end

  // The prior weight's beat is also a store write, as a reserved one is.
  wire store_write = config_take & ~head_length & ~head_scale & ~head_flush;

  // SECTORS
  reg [15:0] sector_left;     // data beats of the sector after the last one taken
  reg        sector_first;    // the next data beat starts a sector
  reg        sector_bank;
  reg        next_bank;

  wire first_step = data_step & sector_first;

  always @(posedge clk) begin
    if (!hub_rst_n) begin
      sector_left <= 16'd0;
      sector_first <= 1'b1;
      sector_ended <= 1'b0;
      sector_bank <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      if (config_take && head_flush) begin
        sector_first <= 1'b1;
        sector_ended <= 1'b0;
      end else if (data_step) begin
        sector_left <= sector_first ? length_reload : sector_left - 16'd1;
        sector_first <= ~sector_first & (sector_left == 16'd1);
        sector_ended <= ~sector_first & (sector_left == 16'd1);
      end
      if (first_step) begin
        sector_bank <= next_bank;
        next_bank <= ~next_bank;
      end
    end
  end

  // LOAD START
  // The first step of a sector is step 1, so the loader starts on the
  // advance of step 16, before any later beat can reach the store.
  reg       load_armed;
  reg [3:0] load_steps;

  wire load_start = advance & load_armed & ~first_step & (load_steps == 4'd14);

  always @(posedge clk) begin
    if (!hub_rst_n) begin
      load_armed <= 1'b0;
      load_steps <= 4'd0;
    end else if (first_step) begin
      load_armed <= 1'b1;
      load_steps <= 4'd0;
    end else if (advance && load_armed) begin
      load_armed <= ~load_start;
      load_steps <= load_steps + 4'd1;
    end
  end

  // SET LOADER
  wire        store_read;
  wire [7:0]  store_read_address;
  wire [63:0] store_read_data;
  wire        loader_param_valid;

  banjul_set_loader u_set_loader (
    .clk            (clk),
    .rst_n          (hub_rst_n),
    .capture        (first_step),
    .capture_zone   (head_zone),
    .capture_bank   (next_bank),
    .capture_scale  (scale_register),
    .capture_weight (weight_register),
    .start          (load_start),
    .holds_port     (config_hold),
    .read_request   (store_read),
    .read_address   (store_read_address),
    .read_data      (store_read_data),
    .param_valid    (loader_param_valid),
    .param_bank     (param_bank),
    .param_addr     (param_addr),
    .param_data     (param_data)
  );

  assign param_valid = loader_param_valid & hub_rst_n;

  // CONFIGURATION STORE
  banjul_config_store u_config_store (
    .clk           (clk),
    .rst_n         (hub_rst_n),
    .write_request (store_write),
    .write_address (head_address),
    .write_data    (head_word),
    .read_request  (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // UNPACKER
  assign step_advance = advance;
  assign step_lanes = empty_step ? {LANE_WIDTH{1'b0}} : head_data[LANE_WIDTH-1:0];
  assign step_tag = empty_step ? 2'b10 : {1'b0, sector_first};
  assign step_bank = (empty_step || !sector_first) ? sector_bank : next_bank;

  // MERGER
  banjul_merger #(
    .NUM_TILES     (NUM_TILES),
    .RELEASE_DELAY (RELEASE_DELAY),
    .STORAGE_BITS  (STORAGE_BITS)
  ) u_merger (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .sync_rst_n      (sync_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .return_llr      (return_llr),
    .return_valid    (return_valid),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_llr         (out_llr),
    .credit_return   (credit_return),
    .credit_drop     (credit_drop)
  );

endmodule
