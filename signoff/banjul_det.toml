# Release 1.3: release 1.2's top with the prior weight and the SRAM inputs'
# hold buffers wired into its spare cells in metal alone, around the patched
# tile. The start is release 1.2's layout rebuilt from its own commit, and the
# reference is the RTL of rtl/ as synthesis maps it with release 1.2's choices.
include = "signoff/banjul_det.common.toml"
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

[frozen]
start = "build/base/build/banjul_det/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change of release 1.2: the top keeps its base layers and its supply mesh on M8 and M9, and its change takes the signal layers, since the nets that it reaches already run on M6 and M7 (plan, Release 1.3)"
