# The tile as the flow makes it from rtl/ on every layer: CI's early check,
# and the configuration of a release made on new base layers.
include = "signoff/banjul_tile.common.toml"
design = "designs/banjul_tile.json"

[files]
synth = "build/banjul_tile/synth.v"
def = "build/banjul_tile/final.def"
gds = "build/banjul_tile/final.gds"
