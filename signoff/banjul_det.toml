include = "signoff/banjul_det.limits.toml"
design = "design.json"

[files]
synth = "build/banjul_det/synth.v"
def = "build/banjul_det/final.def"
gds = "build/banjul_det/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/banjul_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banjul_det_shift.sdc"]

[[macro]]
name = "banjul_tile"
lef = "build/banjul_tile/banjul_tile.lef"
gds = "build/banjul_tile/final.gds"
lib = { slow = "build/banjul_tile/banjul_tile_ss.lib", typical = "build/banjul_tile/banjul_tile_tt.lib", fast = "build/banjul_tile/banjul_tile_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
