# A metal-only change of the released tile: the start is the layout being
# patched, and the reference is the changed RTL as synthesis maps it.
include = "signoff/banjul_tile.common.toml"
design = "build/eco_tile/design.json"

[files]
synth = "build/eco_tile/synth.v"
def = "build/eco_tile/final.def"
gds = "build/eco_tile/final.gds"

[frozen]
start = "build/banjul_tile/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
