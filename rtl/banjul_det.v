// Top level of banjul-det: hub, spine, tiles, memory interfaces and SRAM macros.
module banjul_det #(
  parameter NUM_TILES = 8
) (
  input  wire                                                    clk,
  input  wire                                                    rst_n,

  input  wire                                                    in_valid,
  output wire                                                    in_ready,
  input  wire                                                    in_cfg,
  input  wire [5:0]                                              in_zone,
  input  wire [((13*NUM_TILES > 72) ? 13*NUM_TILES : 72)-1:0]    in_data,

  output wire                                                    out_valid,
  input  wire                                                    out_ready,
  output wire [6*NUM_TILES-1:0]                                  out_llr,

  input  wire                                                    scan_en,
  input  wire [8*(NUM_TILES+1)-1:0]                              scan_in,
  output wire [8*(NUM_TILES+1)-1:0]                              scan_out
);

  // A configuration beat needs address bits up to 71, so with five tiles the
  // data port is 72 bits wide and only its low 65 bits carry lanes.
  localparam DATA_WIDTH = (13 * NUM_TILES > 72) ? 13 * NUM_TILES : 72;

  // Each advance of the hub reaches the tile's port register through two
  // spine stages, the tile's output register loads on the next edge, and
  // the beat returns through two more stages.
  localparam SPINE_STAGES = 2;
  localparam RELEASE_DELAY = 2 * SPINE_STAGES + 2;

  // Down: reset, advance, tag, bank, lane, parameter valid, bank, address, data.
  localparam DOWN_WIDTH = 1 + 1 + 2 + 1 + 13 + 1 + 1 + 3 + 64;
  localparam UP_WIDTH = 7;

  // HUB
  wire                    spine_rst_n;
  wire                    step_advance;
  wire [13*NUM_TILES-1:0] step_lanes;
  wire [1:0]              step_tag;
  wire                    step_bank;
  wire                    param_valid;
  wire                    param_bank;
  wire [2:0]              param_addr;
  wire [63:0]             param_data;
  wire [6*NUM_TILES-1:0]  return_llr;
  wire [NUM_TILES-1:0]    return_valid;

  banjul_hub #(
    .NUM_TILES     (NUM_TILES),
    .DATA_WIDTH    (DATA_WIDTH),
    .RELEASE_DELAY (RELEASE_DELAY)
  ) u_hub (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_cfg       (in_cfg),
    .in_zone      (in_zone),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_llr      (out_llr),
    .spine_rst_n  (spine_rst_n),
    .step_advance (step_advance),
    .step_lanes   (step_lanes),
    .step_tag     (step_tag),
    .step_bank    (step_bank),
    .param_valid  (param_valid),
    .param_bank   (param_bank),
    .param_addr   (param_addr),
    .param_data   (param_data),
    .return_llr   (return_llr),
    .return_valid (return_valid)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their inputs have
  // no reader in the RTL and their outputs are tied low.
  wire [7:0] top_scan_in_unused = scan_in[8*NUM_TILES +: 8];

  assign scan_out[8*NUM_TILES +: 8] = 8'd0;

  // TILES
  genvar lane;
  genvar buffer;

  generate
    for (lane = 0; lane < NUM_TILES; lane = lane + 1) begin : g_lane

      // OUTGOING SPINE
      wire [DOWN_WIDTH-1:0] down_hub = {spine_rst_n, step_advance, step_tag, step_bank,
                                        step_lanes[13*lane +: 13],
                                        param_valid, param_bank, param_addr, param_data};
      wire [DOWN_WIDTH-1:0] down_middle;
      wire [DOWN_WIDTH-1:0] down_tile;

      banjul_spine_stage #(
        .WIDTH (DOWN_WIDTH)
      ) u_down_0 (
        .clk (clk),
        .d   (down_hub),
        .q   (down_middle)
      );

      banjul_spine_stage #(
        .WIDTH (DOWN_WIDTH)
      ) u_down_1 (
        .clk (clk),
        .d   (down_middle),
        .q   (down_tile)
      );

      wire        tile_rst_n = down_tile[DOWN_WIDTH-1];
      wire        tile_advance = down_tile[DOWN_WIDTH-2];
      wire [1:0]  tile_tag = down_tile[DOWN_WIDTH-3:DOWN_WIDTH-4];
      wire        tile_bank = down_tile[DOWN_WIDTH-5];
      wire [4:0]  tile_prior = down_tile[81:77];
      wire [7:0]  tile_sample = down_tile[76:69];
      wire        tile_param_valid = down_tile[68];
      wire        tile_param_bank = down_tile[67];
      wire [2:0]  tile_param_addr = down_tile[66:64];
      wire [63:0] tile_param_data = down_tile[63:0];

      // RETURNING SPINE
      wire [5:0]          tile_llr;
      wire                tile_llr_valid;
      wire [UP_WIDTH-1:0] up_middle;
      wire [UP_WIDTH-1:0] up_hub;

      banjul_spine_stage #(
        .WIDTH (UP_WIDTH)
      ) u_up_0 (
        .clk (clk),
        .d   ({tile_llr_valid, tile_llr}),
        .q   (up_middle)
      );

      banjul_spine_stage #(
        .WIDTH (UP_WIDTH)
      ) u_up_1 (
        .clk (clk),
        .d   (up_middle),
        .q   (up_hub)
      );

      assign return_llr[6*lane +: 6] = up_hub[5:0];
      assign return_valid[lane] = up_hub[6];

      // TILE
      wire         alpha_wr_en;
      wire [1:0]   alpha_wr_buffer;
      wire [5:0]   alpha_wr_addr;
      wire [255:0] alpha_wr_data;
      wire         alpha_rd_en;
      wire [1:0]   alpha_rd_buffer;
      wire [5:0]   alpha_rd_addr;
      wire [255:0] alpha_rd_data;
      wire         sample_en;
      wire         sample_we;
      wire [6:0]   sample_addr;
      wire [63:0]  sample_wr_data;
      wire [63:0]  sample_rd_data;

      banjul_tile u_tile (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[8*lane +: 8]),
        .scan_out        (scan_out[8*lane +: 8]),
        .in_advance      (tile_advance),
        .in_sample       (tile_sample),
        .in_prior        (tile_prior),
        .in_tag          (tile_tag),
        .in_bank         (tile_bank),
        .in_param_valid  (tile_param_valid),
        .in_param_bank   (tile_param_bank),
        .in_param_addr   (tile_param_addr),
        .in_param_data   (tile_param_data),
        .out_llr         (tile_llr),
        .out_llr_valid   (tile_llr_valid),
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
      wire [2:0]   alpha_enable;
      wire [2:0]   alpha_write_enable;
      wire [17:0]  alpha_address;
      wire [255:0] alpha_write_data;
      wire [767:0] alpha_read_data;
      wire         sample_enable;
      wire         sample_write_enable;
      wire [6:0]   sample_address;
      wire [63:0]  sample_write_data;
      wire [63:0]  sample_read_data;

      banjul_mem_if u_mem_if (
        .clk                 (clk),
        .rst_n               (tile_rst_n),
        .in_advance          (tile_advance),
        .alpha_wr_en         (alpha_wr_en),
        .alpha_wr_buffer     (alpha_wr_buffer),
        .alpha_wr_addr       (alpha_wr_addr),
        .alpha_wr_data       (alpha_wr_data),
        .alpha_rd_en         (alpha_rd_en),
        .alpha_rd_buffer     (alpha_rd_buffer),
        .alpha_rd_addr       (alpha_rd_addr),
        .alpha_rd_data       (alpha_rd_data),
        .sample_en           (sample_en),
        .sample_we           (sample_we),
        .sample_addr         (sample_addr),
        .sample_wr_data      (sample_wr_data),
        .sample_rd_data      (sample_rd_data),
        .alpha_enable        (alpha_enable),
        .alpha_write_enable  (alpha_write_enable),
        .alpha_address       (alpha_address),
        .alpha_write_data    (alpha_write_data),
        .alpha_read_data     (alpha_read_data),
        .sample_enable       (sample_enable),
        .sample_write_enable (sample_write_enable),
        .sample_address      (sample_address),
        .sample_write_data   (sample_write_data),
        .sample_read_data    (sample_read_data)
      );

      // ALPHA MACROS
      for (buffer = 0; buffer < 3; buffer = buffer + 1) begin : g_alpha
        banjul_sram_64x256 u_alpha_ram (
          .clk          (clk),
          .enable       (alpha_enable[buffer]),
          .write_enable (alpha_write_enable[buffer]),
          .address      (alpha_address[6*buffer +: 6]),
          .write_data   (alpha_write_data),
          .read_data    (alpha_read_data[256*buffer +: 256])
        );
      end

      // SAMPLE MACRO
      banjul_sram_128x64 u_sample_ram (
        .clk          (clk),
        .enable       (sample_enable),
        .write_enable (sample_write_enable),
        .address      (sample_address),
        .write_data   (sample_write_data),
        .read_data    (sample_read_data)
      );
    end
  endgenerate

endmodule
