include = "signoff/banjul_det.limits.toml"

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

# Scan ports in functional mode and stream ports in shift mode take the
# tester's share of the period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.u_reset_tree.u_reset_sync.u_first", "u_hub.u_reset_tree.u_reset_sync.u_second"]
reason = "the asynchronous reset enters only the synchronizer that asserts at once and releases on the clock (design review R3); both stages are kept off the scan chains"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_tile.scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 no scan mux in a tile selects its chain's input, so nothing takes scan_in in functional mode; in shift mode the chains are timed from these ports"

# The outline frozen with the RTL: the bounding box of the L, whose
# north-east quarter the floorplan check holds free.
[[goal]]
figure = "die_width_um"
max = 387.936

[[goal]]
figure = "die_height_um"
max = 652.32

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
