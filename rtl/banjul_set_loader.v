// Set loader: reads a sector's head-zone set from the store and broadcasts it with K and P.
module banjul_set_loader (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        capture,          // first data beat of a sector advances
  input  wire [5:0]  capture_zone,
  input  wire        capture_bank,
  input  wire [4:0]  capture_scale,
  input  wire        capture_weight,
  input  wire        start,            // the sector's 16th step advances

  output wire        holds_port,       // configuration beats wait
  output wire        read_request,
  output wire [7:0]  read_address,
  input  wire [63:0] read_data,

  output wire        param_valid,
  output wire        param_bank,
  output wire [2:0]  param_addr,
  output wire [63:0] param_data
);

  localparam [2:0] SCALE_WORD = 3'd6;

  // SECTOR CAPTURE
  wire [5:0] zone = (capture_zone > 6'd39) ? 6'd39 : capture_zone;

  reg [7:0] set_base;
  reg       set_bank;
  reg [4:0] set_scale;
  reg       set_weight;

  always @(posedge clk)
    if (capture) begin
      set_base <= {zone, 2'b00} + {1'b0, zone, 1'b0};
      set_bank <= capture_bank;
      set_scale <= capture_scale;
      set_weight <= capture_weight;
    end

  // WORD SEQUENCE
  // Words 0 to 5 are store reads and word 6 is K and P, one a cycle.
  reg       active;
  reg [2:0] word;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      word <= 3'd0;
    end else if (active) begin
      active <= (word != SCALE_WORD);
      word <= word + 3'd1;
    end
  end

  assign holds_port = active & (word != SCALE_WORD);
  assign read_request = holds_port;
  assign read_address = set_base + {5'd0, word};

  // STORE LATENCY
  // One cycle in the store's port registers and one in the macro.
  reg       issued_valid;
  reg [2:0] issued_word;
  reg       reading_valid;
  reg [2:0] reading_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      reading_valid <= 1'b0;
    end else begin
      issued_valid <= active;
      reading_valid <= issued_valid;
    end
  end

  always @(posedge clk) begin
    issued_word <= word;
    reading_word <= issued_word;
  end

  // PARAMETER BUS REGISTERS
  reg        bus_valid;
  reg [2:0]  bus_addr;
  reg [63:0] bus_data;

  always @(posedge clk) begin
    if (!rst_n)
      bus_valid <= 1'b0;
    else
      bus_valid <= reading_valid;
  end

  always @(posedge clk)
    if (reading_valid) begin
      bus_addr <= reading_word;
      bus_data <= (reading_word == SCALE_WORD) ? {58'd0, set_weight, set_scale} : read_data;
    end

  assign param_valid = bus_valid;
  assign param_bank = set_bank;
  assign param_addr = bus_addr;
  assign param_data = bus_data;

endmodule
