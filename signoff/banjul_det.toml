# The top at the 1200 MHz grade, around the tile's run of the same grade. Both
# grades judge one layout, the one that the flow makes from rtl/ at 769 ps,
# with their own limits and period.
include = ["signoff/banjul_det.limits.toml", "signoff/banjul_det.common.toml"]
design = "design.json"

[files]
synth = "build/banjul_det/synth.v"
def = "build/banjul_det/final.def"
gds = "build/banjul_det/final.gds"

[[macro]]
name = "banjul_tile"
lef = "build/banjul_tile/banjul_tile.lef"
gds = "build/banjul_tile/final.gds"
lib = { slow = "build/banjul_tile/banjul_tile_ss.lib", typical = "build/banjul_tile/banjul_tile_tt.lib", fast = "build/banjul_tile/banjul_tile_ff.lib" }
report = "build/signoff/banjul_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/banjul_det_func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/banjul_det_shift.sdc"]
