# A metal-only change on a base: the patched top around the patched tile,
# judged against the base layout that make base rebuilds from its release's
# commit, at the 1200 MHz grade. The reference is the RTL of rtl/ as
# synthesis maps it with the base's choices, and the levels check reads the
# patched tile's run. The base is release 2.0, closed at 769 ps.
include = ["signoff/banjul_det.limits.toml", "signoff/banjul_det.common.toml"]
design = "design.json"

[files]
synth = "build/eco_top/synth.v"
def = "build/eco_top/final.def"
gds = "build/eco_top/final.gds"

[[macro]]
name = "banjul_tile"
lef = "build/eco_tile/banjul_tile.lef"
gds = "build/eco_tile/final.gds"
lib = { slow = "build/eco_tile/banjul_tile_ss.lib", typical = "build/eco_tile/banjul_tile_tt.lib", fast = "build/eco_tile/banjul_tile_ff.lib" }
report = "build/signoff/banjul_tile_eco/report.json"

[frozen]
start = "build/base/build/banjul_det/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change of release 2.0: the top keeps its base layers and its supply mesh on M8 and M9, and its change takes the signal layers, since the nets that it reaches already run on M6 and M7 (plan, Release 1.3)"

[[mode]]
name = "func"
sdc = ["constraints/banjul_det_func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/banjul_det_shift.sdc"]
