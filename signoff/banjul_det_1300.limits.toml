# banjul_det at the 1300 MHz speed grade: the same block, closed at a 769 ps
# period, drop-in for the 1200 MHz grade (same outline, pins and port
# budgets). SRAM power for analysis scales with the clock (2.0 and 1.0 mW at
# 1200 MHz, times 1300/1200, rounded up). The top's share of the 3% static IR
# budget is 2.4% at this grade (the tile takes 0.6%).
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.17
macro_mw.fakeram7_128x64 = 1.09
macro_mw.fakeram_256x64 = 1.09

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

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["out_*"]
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# One LLR per tile per cycle: the bench's figure counts 1.2 Gbit/s per tile
# at 1200 MHz, so the grade's throughput is that figure over 1.2 times the
# clock in GHz.
[[goal]]
figure = "bench_throughput_gbps"
min = 9.6

[[goal]]
figure = "grade_throughput_gbps"
value = "bench_throughput_gbps / 1.2 / period_ns"
min = 10.4

[[goal]]
figure = "bench_latency_cycles"
max = 280

[[goal]]
figure = "die_area_um2"
max = 253058.5
