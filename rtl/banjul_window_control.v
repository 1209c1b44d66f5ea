// Step counters and the fixed schedule of the tile's memories, lanes and reorder buffer.
module banjul_window_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       advance,

  // WRITER
  output wire [1:0] write_slot,

  // SAMPLE RAM REQUEST
  output reg        sample_en,
  output reg        sample_we,
  output reg  [6:0] sample_addr,

  // ALPHA RAM REQUESTS
  output reg        alpha_wr_en,
  output reg  [1:0] alpha_wr_buffer,
  output reg  [5:0] alpha_wr_addr,
  output reg        alpha_rd_en,
  output reg  [1:0] alpha_rd_buffer,
  output reg  [5:0] alpha_rd_addr,

  // LANES
  output wire [1:0] forward_slot,
  output wire [1:0] reverse_slot,
  output wire       window_first,
  output wire       window_last_word,
  output wire       forward_load,
  output wire       reverse_load_current,
  output wire       reverse_load_keep,
  output wire       acquisition_load_next,
  output wire       acquisition_take_packed,
  output wire       backward_load_next,
  output wire       live,

  // REORDER BUFFER
  output wire [5:0] reorder_addr
);

  function [1:0] mod3_add;
    input [1:0] value;
    input [1:0] increment;
    reg   [2:0] sum;
    begin
      sum = {1'b0, value} + {1'b0, increment};
      mod3_add = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
    end
  endfunction

  // WRITER COUNTER
  // Counts advances from reset: step t is in the input register at advance t.
  reg [5:0] write_position;
  reg [1:0] write_window;                            // window mod 4

  always @(posedge clk)
    if (!rst_n) begin
      write_position <= 6'd0;
      write_window <= 2'd0;
    end else if (advance) begin
      write_position <= write_position + 6'd1;
      if (&write_position)
        write_window <= write_window + 2'd1;
    end

  assign write_slot = write_position[1:0];

  // LANE COUNTER
  // Lane position p of slot S is fed at advance 64S + p + 2, so the counter
  // starts at position 62 of slot -1.
  reg [5:0] lane_position;
  reg [1:0] lane_window;                             // slot mod 3
  reg [2:0] lane_slots;                              // saturates at 4

  always @(posedge clk)
    if (!rst_n) begin
      lane_position <= 6'd62;
      lane_window <= 2'd2;
      lane_slots <= 3'd0;
    end else if (advance) begin
      lane_position <= lane_position + 6'd1;
      if (&lane_position) begin
        lane_window <= mod3_add(lane_window, 2'd1);
        if (!lane_slots[2])
          lane_slots <= lane_slots + 3'd1;
      end
    end

  // The backward lane holds window 0 from slot 3 on.
  assign live = lane_slots[2];

  // SAMPLE RAM SCHEDULE
  // Phase 3 writes the word just packed. Phases 0, 1 and 2 read for the
  // forward, acquisition and backward lanes, each word landing in its lane
  // five advances after the request. The acquisition takes the last word of a
  // window straight from the packing register, so its phase is idle once a
  // slot.
  wire [1:0] phase = write_position[1:0];
  wire [3:0] word = write_position[5:2];
  wire [3:0] target_word = word + 4'd1;
  wire [1:0] target_slot = write_window + {1'b0, &word};
  wire [3:0] reverse_word = 4'd14 - target_word;
  wire       target_last = &target_word;

  reg       request_en;
  reg       request_we;
  reg [5:0] request_addr;

  always @(*) begin
    request_en = 1'b1;
    request_we = 1'b0;
    case (phase)
      2'd0: request_addr = {target_slot - 2'd1, target_word};
      2'd1: begin
        request_en = ~target_last;
        request_addr = {target_slot - 2'd1, reverse_word};
      end
      2'd2: request_addr = target_last ? {target_slot - 2'd2, 4'd15} : {target_slot - 2'd3, reverse_word};
      default: begin
        request_we = 1'b1;
        request_addr = {write_window, word};
      end
    endcase
  end

  always @(posedge clk)
    if (!rst_n)
      sample_en <= 1'b0;
    else if (advance)
      sample_en <= request_en;

  always @(posedge clk)
    if (advance) begin
      sample_we <= request_we;
      sample_addr <= {1'b0, request_addr};
    end

  // ALPHA RAM SCHEDULE
  // The forward lane writes A' of lane position p four advances after feeding
  // it, into the buffer of the window before its slot. The backward lane reads
  // position p one advance before feeding it, in reverse address order.
  wire       write_previous_slot = (lane_position < 6'd4);
  wire [1:0] write_buffer = mod3_add(lane_window, write_previous_slot ? 2'd1 : 2'd2);
  wire [1:0] read_buffer = mod3_add(lane_window, {1'b0, &lane_position});

  always @(posedge clk)
    if (!rst_n) begin
      alpha_wr_en <= 1'b0;
      alpha_rd_en <= 1'b0;
    end else if (advance) begin
      alpha_wr_en <= 1'b1;
      alpha_rd_en <= 1'b1;
    end

  always @(posedge clk)
    if (advance) begin
      alpha_wr_buffer <= write_buffer;
      alpha_wr_addr <= lane_position - 6'd4;
      alpha_rd_buffer <= read_buffer;
      alpha_rd_addr <= ~(lane_position + 6'd1);
    end

  // LANE STROBES
  assign forward_slot = lane_position[1:0];
  assign reverse_slot = ~lane_position[1:0];
  assign window_first = (lane_position == 6'd0);
  assign window_last_word = &lane_position[5:2];
  assign forward_load = &lane_position[1:0];
  assign reverse_load_current = &lane_position[1:0];
  assign reverse_load_keep = &lane_position;
  assign acquisition_load_next = (lane_position[1:0] == 2'd0) && !window_last_word;
  assign acquisition_take_packed = (lane_position == 6'd62);
  assign backward_load_next = (lane_position[1:0] == 2'd1);

  // REORDER BUFFER ADDRESS
  // The LLR of lane position p is written eight advances after it is fed, so
  // this counter runs eight positions behind the lane counter. Each entry is
  // read and rewritten in the same advance, in ascending order in even slots
  // and descending order in odd ones.
  reg [5:0] reorder_position;
  reg       reorder_odd;

  always @(posedge clk)
    if (!rst_n) begin
      reorder_position <= 6'd54;
      reorder_odd <= 1'b1;
    end else if (advance) begin
      reorder_position <= reorder_position + 6'd1;
      if (&reorder_position)
        reorder_odd <= ~reorder_odd;
    end

  assign reorder_addr = reorder_odd ? ~reorder_position : reorder_position;

endmodule
