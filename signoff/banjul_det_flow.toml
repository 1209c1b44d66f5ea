# The top as the flow makes it from rtl/ on every layer, around the flow's
# tile: CI's early check, and the configuration of a release made on new
# base layers.
include = "signoff/banjul_det.common.toml"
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
