# The tile at the 1300 MHz grade. Both grades judge one layout, the one that
# the flow makes from rtl/ at 769 ps, with their own limits and period.
include = ["signoff/banjul_tile_1300.limits.toml", "signoff/banjul_tile.common.toml"]
design = "designs/banjul_tile.json"

[files]
synth = "build/banjul_tile/synth.v"
def = "build/banjul_tile/final.def"
gds = "build/banjul_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/banjul_tile_func.sdc"]
vars = { CLOCK_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/banjul_tile_shift.sdc"]

# The workload runs the clock at the grade's period, so its activity and
# power are the 1300 MHz grade's.
[power]
workload = "test=workload +period_ns=0.769"
