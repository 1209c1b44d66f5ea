# Release 1.3: release 1.2's tile with the prior weight wired into its spare
# cells in metal alone. The start is release 1.2's layout rebuilt from its
# own commit, and the reference is the RTL of rtl/ as synthesis maps it with
# release 1.2's choices.
include = "signoff/banjul_tile.common.toml"
design = "designs/banjul_tile.json"

[files]
synth = "build/eco_tile/synth.v"
def = "build/eco_tile/final.def"
gds = "build/eco_tile/final.gds"

[frozen]
start = "build/base/build/banjul_tile/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = []
reason = "a metal-only change of release 1.2: the tile keeps its base layers, and its change takes every metal layer of the tile, since the nets that it reaches already run on M5 (plan, Release 1.3)"
