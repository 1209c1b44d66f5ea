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
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only change of release 1.2: the plan's metal-only section holds the base layers and the top's layers above M5"
