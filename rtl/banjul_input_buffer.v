// Input port registers with a two-entry skid buffer.
module banjul_input_buffer #(
  parameter WIDTH = 104
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             sync_rst_n,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_beat,
  input  wire             in_flush,       // the offered beat is a flush
  input  wire             drain_ending,   // the drain's last empty step is next
  output wire             head_valid,
  output wire [WIDTH-1:0] head_beat,
  input  wire             head_pop
);

  // STATE
  reg             head_full;
  reg             skid_full;
  reg             ready;
  reg             flush_taken;    // a flush was taken, and its drain has not reached its last step
  reg [WIDTH-1:0] head;
  reg [WIDTH-1:0] skid;

  // The port is closed while the synchronizer holds reset, so in_ready falls
  // with rst_n and not a few clocks later with the hub's own reset.
  assign in_ready = ready & sync_rst_n;

  wire accept = in_valid & in_ready;
  wire head_free = ~head_full | head_pop;
  wire skid_full_next = skid_full ? ~head_free : (accept & ~head_free);

  // The port stays closed from the edge that takes a flush until the cycle
  // of the drain's last empty step. A beat taken behind the flush would
  // otherwise wait through the whole drain.
  wire flush_taken_next = (accept & in_flush) | (flush_taken & ~drain_ending);

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      ready <= 1'b0;
      flush_taken <= 1'b0;
    end else begin
      head_full <= skid_full | accept | (head_full & ~head_pop);
      skid_full <= skid_full_next;
      ready <= ~skid_full_next & ~flush_taken_next;
      flush_taken <= flush_taken_next;
    end
  end

  // DATA
  // The data registers load whenever their flag says they may, with or
  // without a beat: the flags alone mark a beat held, and in_valid then
  // meets three registers instead of every data bit's enable.
  always @(posedge clk) begin
    if (head_free && skid_full)
      head <= skid;
    else if (head_free)
      head <= in_beat;

    if (!head_free && !skid_full)
      skid <= in_beat;
  end

  assign head_valid = head_full;
  assign head_beat = head;

endmodule
