# The tile's budgets follow from the top's spine and memory-interface
# registers in the channels beside it (derived in the plan).
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["sample_rd_data[8]", "sample_rd_data[24]", "sample_rd_data[40]", "sample_rd_data[56]"]
reason = "these are the priors' least significant bits, which the branch metric drops when it halves the prior; the sample RAM keeps the whole step as the beat gives it"

# PRIOR WEIGHT BENCH
# A tile reset with P = 1 in both banks, and word 6 with random bits 63 to 6,
# which the main bench's case list does not hold. The random-timing workload
# run that gave up its place to the weight case is kept here.
[[extra_bench]]
top = "banjul_tile_weight_tb"
files = ["tb/banjul_tile_memory_model.sv", "tb/banjul_tile_weight_tb.sv"]
plusargs = ["+test=weight_reset +lane=6", "+test=weight_reset +seed=9 +lane=1", "+test=weight +lane=4",
            "+test=workload +seed=5 +lane=3"]
