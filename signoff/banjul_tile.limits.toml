kind = "block"
kit = "asap7"
cells = 74000

# The tile's share of the 3% static IR budget per rail is 0.6% (the top
# takes 2.4%): the tile measured 0.33% at 1200 MHz in release 1.3.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 9223.5
