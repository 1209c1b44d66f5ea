kind = "block"
kit = "asap7"
cells = 44000

# The top's share of the 3% static IR budget per rail is 2.4% (the tile
# takes 0.6%): the tile measured 0.33% at 1200 MHz in release 1.3.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram_256x64 = 1.0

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

[[goal]]
figure = "bench_throughput_gbps"
min = 9.6

[[goal]]
figure = "bench_latency_cycles"
max = 280

[[goal]]
figure = "die_area_um2"
max = 253058.5
