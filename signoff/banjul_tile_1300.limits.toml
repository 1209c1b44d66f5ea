# banjul_tile at the 1300 MHz speed grade: the same tile, closed at a 769 ps
# period. Drop-in for the 1200 MHz grade: same outline and pins. The tile's
# share of the 3% static IR budget is 0.6% at this grade (the top takes 2.4%).
kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 9223.5
