include = "signoff/banjul_det.common.toml"
design = "design.json"

[files]
synth = "build/banjul_det/synth.v"
def = "build/banjul_det/final.def"
gds = "build/banjul_det/final.gds"
