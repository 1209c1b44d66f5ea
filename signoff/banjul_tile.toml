include = "signoff/banjul_tile.limits.toml"
design = "designs/banjul_tile.json"

[files]
synth = "build/banjul_tile/synth.v"
def = "build/banjul_tile/final.def"
gds = "build/banjul_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/banjul_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banjul_tile_shift.sdc"]
