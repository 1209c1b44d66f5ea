// Memory interface of one tile: step pipeline to the three alpha macros and the sample macro.
module banjul_mem_if (
  input  wire         clk,
  input  wire         rst_n,              // from the spine, as the tile's
  input  wire         in_advance,         // from the spine, registered here as in the tile

  // TILE SIDE
  input  wire         alpha_wr_en,
  input  wire [1:0]   alpha_wr_buffer,
  input  wire [5:0]   alpha_wr_addr,
  input  wire [255:0] alpha_wr_data,
  input  wire         alpha_rd_en,
  input  wire [1:0]   alpha_rd_buffer,
  input  wire [5:0]   alpha_rd_addr,
  output wire [255:0] alpha_rd_data,
  input  wire         sample_en,
  input  wire         sample_we,
  input  wire [6:0]   sample_addr,
  input  wire [63:0]  sample_wr_data,
  output wire [63:0]  sample_rd_data,

  // MACRO SIDE
  output wire [2:0]   alpha_enable,
  output wire [2:0]   alpha_write_enable,
  output wire [17:0]  alpha_address,      // macro b at [6b+5:6b]
  output wire [255:0] alpha_write_data,
  input  wire [767:0] alpha_read_data,    // macro b at [256b+255:256b]
  output wire         sample_enable,
  output wire         sample_write_enable,
  output wire [6:0]   sample_address,
  output wire [63:0]  sample_write_data,
  input  wire [63:0]  sample_read_data
);

  // ADVANCE REGISTER
  reg advance;

  always @(posedge clk) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= in_advance;
  end

  // REQUEST DECODE
  wire [2:0] write_select;
  wire [2:0] read_select;

  genvar buffer;
  generate
    for (buffer = 0; buffer < 3; buffer = buffer + 1) begin : g_select
      assign write_select[buffer] = alpha_wr_en & (alpha_wr_buffer == buffer);
      assign read_select[buffer] = alpha_rd_en & (alpha_rd_buffer == buffer);
    end
  endgenerate

  // REQUEST REGISTERS
  // Each macro gets its own address so that a buffer's pins come straight
  // from registers. Synthesis may turn the advance enables into clock gates.
  reg [2:0]   alpha_enable_q;
  reg [2:0]   alpha_write_q;
  reg [17:0]  alpha_address_q;
  reg [255:0] alpha_data_q;
  reg         sample_enable_q;
  reg         sample_write_q;
  reg [6:0]   sample_address_q;
  reg [63:0]  sample_data_q;
  reg [1:0]   read_buffer_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      alpha_enable_q <= 3'b000;
      alpha_write_q <= 3'b000;
      sample_enable_q <= 1'b0;
      sample_write_q <= 1'b0;
    end else if (advance) begin
      alpha_enable_q <= write_select | read_select;
      alpha_write_q <= write_select;
      sample_enable_q <= sample_en;
      sample_write_q <= sample_en & sample_we;
    end
  end

  generate
    for (buffer = 0; buffer < 3; buffer = buffer + 1) begin : g_address
      always @(posedge clk)
        if (advance)
          alpha_address_q[6*buffer +: 6] <= write_select[buffer] ? alpha_wr_addr : alpha_rd_addr;
    end
  endgenerate

  always @(posedge clk)
    if (advance) begin
      alpha_data_q <= alpha_wr_data;
      read_buffer_q <= alpha_rd_buffer;
      sample_address_q <= sample_addr;
      sample_data_q <= sample_wr_data;
    end

  // MACRO PINS
  // A macro acts only on an advancing edge, so its output holds through a
  // stall until the read data register takes it on the next advance.
  assign alpha_enable = alpha_enable_q & {3{advance}};
  assign alpha_write_enable = alpha_write_q;
  assign alpha_address = alpha_address_q;
  assign alpha_write_data = alpha_data_q;
  assign sample_enable = sample_enable_q & advance;
  assign sample_write_enable = sample_write_q;
  assign sample_address = sample_address_q;
  assign sample_write_data = sample_data_q;

  // READ DATA REGISTERS
  reg [1:0]   read_mux_q;
  reg [255:0] alpha_read_q;
  reg [63:0]  sample_read_q;

  wire [255:0] alpha_read_selected = (read_mux_q == 2'd0) ? alpha_read_data[255:0]
                                   : (read_mux_q == 2'd1) ? alpha_read_data[511:256]
                                   : alpha_read_data[767:512];

  always @(posedge clk)
    if (advance) begin
      read_mux_q <= read_buffer_q;
      alpha_read_q <= alpha_read_selected;
      sample_read_q <= sample_read_data;
    end

  assign alpha_rd_data = alpha_read_q;
  assign sample_rd_data = sample_read_q;

`ifndef SYNTHESIS
  // REQUEST CHECKS
  always @(posedge clk)
    if (rst_n && advance) begin
      assert (!(alpha_wr_en && alpha_wr_buffer == 2'd3));
      assert (!(alpha_rd_en && alpha_rd_buffer == 2'd3));
      assert ((write_select & read_select) == 3'b000);
    end
`endif

endmodule
