// Merger: takes one LLR beat per advance back from the tiles, drops invalid ones, queues the rest to the output port.
module banjul_merger #(
  parameter NUM_TILES = 8,
  parameter RELEASE_DELAY = 6,
  parameter STORAGE_BITS = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   sync_rst_n,
  input  wire                   scan_en,
  input  wire                   advance,
  input  wire [6*NUM_TILES-1:0] return_llr,
  input  wire [NUM_TILES-1:0]   return_valid,
  output wire                   out_valid,
  input  wire                   out_ready,
  output wire [6*NUM_TILES-1:0] out_llr,
  output wire                   credit_return,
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

  // STORAGE
  reg [WIDTH-1:0]        storage [0:STORAGE-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0]   stored;
  reg                    skid_full;

  // The rows see only the registered skid flag, never out_ready. A beat
  // leaves them, or passes them when they are empty, whenever the skid
  // register is free, and its credit goes back then.
  wire             storage_empty = (stored == {COUNT_BITS{1'b0}});
  wire             offer = ~skid_full & (~storage_empty | keep);
  wire             pop = ~skid_full & ~storage_empty;
  wire             bypass = ~skid_full & storage_empty & keep;
  wire             push = keep & ~bypass;
  wire [WIDTH-1:0] offer_llr = storage_empty ? return_llr : storage[read_pointer];

  assign credit_return = offer;

  // An arriving beat is written to the free row at the write pointer even
  // when it passes the rows; the pointer then stays.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      stored <= {COUNT_BITS{1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};
    end
  end

  always @(posedge clk)
    if (keep)
      storage[write_pointer] <= return_llr;

  // OUTPUT STAGE
  // The output register and the skid register behind it. out_ready reaches
  // the two full flags and the output register's clock gate, nothing else.
  // The skid register takes the offered beat whenever it is empty and is
  // marked full only when the output register could not take the beat.
  reg             port_full;
  reg [WIDTH-1:0] port_llr;
  reg [WIDTH-1:0] skid_llr;
  wire            port_clk;

  assign out_valid = port_full & sync_rst_n;
  assign out_llr = port_llr;

  wire             port_free = ~port_full | (out_ready & sync_rst_n);
  wire             waiting = skid_full | offer;
  wire             port_load = port_free & waiting;
  wire [WIDTH-1:0] port_next = skid_full ? skid_llr : offer_llr;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (port_free)
        port_full <= waiting;
      skid_full <= ~port_free & waiting;
    end
  end

  always @(posedge clk)
    if (offer)
      skid_llr <= offer_llr;

  // A clock gate in place of a select on every bit leaves out_ready, which
  // arrives late, a single enable pin to drive.
  banjul_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk)
    port_llr <= port_next;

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
