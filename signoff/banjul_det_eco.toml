# A metal-only change of the released top: the start is the layout being
# patched, and the reference is the changed RTL as synthesis maps it.
include = "signoff/banjul_det.common.toml"
design = "build/eco_top/design.json"

[files]
synth = "build/eco_top/synth.v"
def = "build/eco_top/final.def"
gds = "build/eco_top/final.gds"

[frozen]
start = "build/banjul_det/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
