// Global advance from step availability and merger credits, with the drain after a flush.
module banjul_flow_control #(
  parameter CREDITS = 8,
  parameter DRAIN_STEPS = 288
) (
  input  wire clk,
  input  wire rst_n,

  input  wire head_valid,
  input  wire head_config,
  input  wire head_flush,
  input  wire config_hold,        // set loader holds the store port
  input  wire between_sectors,    // a sector's last data beat has advanced, and the next one's has not

  input  wire credit_return,      // a beat left the merger's rows for its output stage
  input  wire credit_drop,        // an invalid beat was dropped

  output wire advance,
  output wire empty_step,         // the advancing step is a drain step
  output wire data_step,          // the head data beat advances
  output wire config_take,        // the head configuration beat takes effect
  output wire head_pop,
  output wire drain_ending        // the drain's last empty step is next
);

  localparam CREDIT_BITS = 5;
  localparam DRAIN_BITS = 9;

  // DRAIN
  reg [DRAIN_BITS-1:0] drain_left;

  wire draining = (drain_left != {DRAIN_BITS{1'b0}});

  // CREDITS
  reg [CREDIT_BITS-1:0] credits;

  wire credit_free = (credits != {CREDIT_BITS{1'b0}});

  // ADVANCE
  // A flush at the head goes with the drain's first empty step, so the drain
  // follows the last data step with no gap. It does not use the store, so it
  // need not wait for the set loader.
  // Between two sectors every other configuration beat also goes with an
  // empty step, so the sector before it keeps moving out at a step a cycle.
  // The loader has let go of the store by then, since a sector is longer
  // than its load.
  wire config_here = head_valid & head_config & ~draining;
  wire flush_here = config_here & head_flush;
  wire config_step = config_here & ~head_flush & between_sectors;
  wire step_ready = draining | flush_here | config_step | (head_valid & ~head_config);

  assign advance = rst_n & step_ready & credit_free;
  assign empty_step = draining | flush_here | config_step;
  assign data_step = advance & ~empty_step;
  assign config_take = rst_n & config_here
                     & ((head_flush | between_sectors) ? advance : ~config_hold);
  assign head_pop = data_step | config_take;
  assign drain_ending = advance & (drain_left == {{(DRAIN_BITS-2){1'b0}}, 2'd2});

  always @(posedge clk) begin
    if (!rst_n)
      drain_left <= {DRAIN_BITS{1'b0}};
    else if (config_take && head_flush)
      drain_left <= DRAIN_STEPS[DRAIN_BITS-1:0] - {{(DRAIN_BITS-1){1'b0}}, 1'b1};
    else if (advance && draining)
      drain_left <= drain_left - {{(DRAIN_BITS-1){1'b0}}, 1'b1};
  end

  always @(posedge clk) begin
    if (!rst_n)
      credits <= CREDITS[CREDIT_BITS-1:0];
    else
      credits <= credits
               - {{(CREDIT_BITS-1){1'b0}}, advance}
               + {{(CREDIT_BITS-1){1'b0}}, credit_return}
               + {{(CREDIT_BITS-1){1'b0}}, credit_drop};
  end

`ifndef SYNTHESIS
  // CREDIT BOUND CHECK
  // The check waits for a first reset, because from a random power-up state
  // the counter holds any value until the reset tree reaches the hub.
  reg reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (rst_n && reset_seen)
      assert (credits <= CREDITS[CREDIT_BITS-1:0]);

  // LOADER CHECK
  always @(posedge clk)
    if (rst_n && reset_seen)
      assert (!(between_sectors && config_hold));
`endif

endmodule
