# A metal-only change on a base: the patched tile, judged against the base
# layout that make base rebuilds from its release's commit, at the 1200 MHz
# grade. The reference is the RTL of rtl/ as synthesis maps it with the
# base's choices. The base is release 2.0, closed at 769 ps.
include = ["signoff/banjul_tile.limits.toml", "signoff/banjul_tile.common.toml"]
design = "designs/banjul_tile.json"

[files]
synth = "build/eco_tile/synth.v"
def = "build/eco_tile/final.def"
gds = "build/eco_tile/final.gds"

[frozen]
start = "build/base/build/banjul_tile/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = []
reason = "a metal-only change of release 2.0: the tile keeps its base layers, and its change takes every metal layer of the tile, since the nets that it reaches already run on M5 (plan, Release 1.3)"

[[mode]]
name = "func"
sdc = ["constraints/banjul_tile_func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/banjul_tile_shift.sdc"]
