// Merger: takes one LLR beat per advance back from the tiles, drops invalid ones, queues the rest to the output port.
module banjul_merger #(
  parameter NUM_TILES = 8,
  parameter RELEASE_DELAY = 6,
  parameter STORAGE_BITS = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   sync_rst_n,
  input  wire                   advance,
  input  wire [6*NUM_TILES-1:0] return_llr,
  input  wire [NUM_TILES-1:0]   return_valid,
  output wire                   out_valid,
  input  wire                   out_ready,
  output wire [6*NUM_TILES-1:0] out_llr,
  output wire                   credit_transfer,
  output wire                   credit_drop
);

  localparam WIDTH = 6 * NUM_TILES;
  localparam STORAGE = 1 << STORAGE_BITS;
  localparam POINTER_BITS = STORAGE_BITS;
  localparam COUNT_BITS = STORAGE_BITS + 1;

  // RELEASE COUNT
  // A beat is on the return spine exactly RELEASE_DELAY cycles after the
  // advance that released it.
  reg [RELEASE_DELAY-1:0] release_line;

  always @(posedge clk) begin
    if (!rst_n)
      release_line <= {RELEASE_DELAY{1'b0}};
    else
      release_line <= {release_line[RELEASE_DELAY-2:0], advance};
  end

  wire arriving = release_line[RELEASE_DELAY-1];
  wire keep = arriving & return_valid[0];

  assign credit_drop = arriving & ~return_valid[0];

  // OUTPUT REGISTER
  reg             port_full;
  reg [WIDTH-1:0] port_llr;

  assign out_valid = port_full & sync_rst_n;
  assign out_llr = port_llr;

  wire transfer = out_valid & out_ready;
  wire port_free = ~port_full | transfer;

  assign credit_transfer = transfer;

  // STORAGE
  reg [WIDTH-1:0]        storage [0:STORAGE-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0]   stored;

  wire storage_empty = (stored == {COUNT_BITS{1'b0}});
  wire pop = port_free & ~storage_empty;
  wire bypass = port_free & storage_empty & keep;
  wire push = keep & ~bypass;

  // Only the load enable and the pointers wait for out_ready. An arriving
  // beat is written to the free row at the write pointer even when it goes
  // straight to the output register; the pointer then stays.
  wire             port_load = port_free & (~storage_empty | keep);
  wire [WIDTH-1:0] port_next = storage_empty ? return_llr : storage[read_pointer];

  always @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      stored <= {COUNT_BITS{1'b0}};
    end else begin
      if (port_free)
        port_full <= port_load;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};
    end
  end

  always @(posedge clk) begin
    if (keep)
      storage[write_pointer] <= return_llr;
    if (port_load)
      port_llr <= port_next;
  end

`ifndef SYNTHESIS
  // MERGER CHECKS
  // Every tile marks the same steps valid, so tile 0 speaks for all.
  always @(posedge clk)
    if (rst_n) begin
      if (arriving)
        assert (return_valid == {NUM_TILES{1'b0}} || return_valid == {NUM_TILES{1'b1}});
      assert (!(push && stored == STORAGE[COUNT_BITS-1:0]));
    end
`endif

endmodule
