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

[[goal]]
figure = "die_area_um2"
max = 253058.5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# POWER SOURCES BEGIN
# Written by scripts/power_sources.py from the top's DEF: bumps of each rail every
# 40 um on the M9 straps, the other rail's offset by half that, three feed
# points along each strap under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 10.160, 4.151], ["M9", 10.160, 10.151], ["M9", 10.160, 16.151], ["M9", 10.160, 44.151],
  ["M9", 10.160, 50.151], ["M9", 10.160, 56.151], ["M9", 10.160, 84.151], ["M9", 10.160, 90.151],
  ["M9", 10.160, 96.151], ["M9", 10.160, 124.151], ["M9", 10.160, 130.151], ["M9", 10.160, 136.151],
  ["M9", 10.160, 164.151], ["M9", 10.160, 170.151], ["M9", 10.160, 176.151], ["M9", 10.160, 204.151],
  ["M9", 10.160, 210.151], ["M9", 10.160, 216.151], ["M9", 10.160, 244.151], ["M9", 10.160, 250.151],
  ["M9", 10.160, 256.151], ["M9", 10.160, 284.151], ["M9", 10.160, 290.151], ["M9", 10.160, 296.151],
  ["M9", 10.160, 324.151], ["M9", 10.160, 330.151], ["M9", 10.160, 336.151], ["M9", 10.160, 364.151],
  ["M9", 10.160, 370.151], ["M9", 10.160, 376.151], ["M9", 10.160, 404.151], ["M9", 10.160, 410.151],
  ["M9", 10.160, 416.151], ["M9", 10.160, 444.151], ["M9", 10.160, 450.151], ["M9", 10.160, 456.151],
  ["M9", 10.160, 484.151], ["M9", 10.160, 490.151], ["M9", 10.160, 496.151], ["M9", 10.160, 524.151],
  ["M9", 10.160, 530.151], ["M9", 10.160, 536.151], ["M9", 10.160, 564.151], ["M9", 10.160, 570.151],
  ["M9", 10.160, 576.151], ["M9", 10.160, 604.151], ["M9", 10.160, 610.151], ["M9", 10.160, 616.151],
  ["M9", 50.160, 4.151], ["M9", 50.160, 10.151], ["M9", 50.160, 16.151], ["M9", 50.160, 44.151],
  ["M9", 50.160, 50.151], ["M9", 50.160, 56.151], ["M9", 50.160, 84.151], ["M9", 50.160, 90.151],
  ["M9", 50.160, 96.151], ["M9", 50.160, 124.151], ["M9", 50.160, 130.151], ["M9", 50.160, 136.151],
  ["M9", 50.160, 164.151], ["M9", 50.160, 170.151], ["M9", 50.160, 176.151], ["M9", 50.160, 204.151],
  ["M9", 50.160, 210.151], ["M9", 50.160, 216.151], ["M9", 50.160, 244.151], ["M9", 50.160, 250.151],
  ["M9", 50.160, 256.151], ["M9", 50.160, 284.151], ["M9", 50.160, 290.151], ["M9", 50.160, 296.151],
  ["M9", 50.160, 324.151], ["M9", 50.160, 330.151], ["M9", 50.160, 336.151], ["M9", 50.160, 364.151],
  ["M9", 50.160, 370.151], ["M9", 50.160, 376.151], ["M9", 50.160, 404.151], ["M9", 50.160, 410.151],
  ["M9", 50.160, 416.151], ["M9", 50.160, 444.151], ["M9", 50.160, 450.151], ["M9", 50.160, 456.151],
  ["M9", 50.160, 484.151], ["M9", 50.160, 490.151], ["M9", 50.160, 496.151], ["M9", 50.160, 524.151],
  ["M9", 50.160, 530.151], ["M9", 50.160, 536.151], ["M9", 50.160, 564.151], ["M9", 50.160, 570.151],
  ["M9", 50.160, 576.151], ["M9", 50.160, 604.151], ["M9", 50.160, 610.151], ["M9", 50.160, 616.151],
  ["M9", 90.160, 4.151], ["M9", 90.160, 10.151], ["M9", 90.160, 16.151], ["M9", 90.160, 44.151],
  ["M9", 90.160, 50.151], ["M9", 90.160, 56.151], ["M9", 90.160, 84.151], ["M9", 90.160, 90.151],
  ["M9", 90.160, 96.151], ["M9", 90.160, 124.151], ["M9", 90.160, 130.151], ["M9", 90.160, 136.151],
  ["M9", 90.160, 164.151], ["M9", 90.160, 170.151], ["M9", 90.160, 176.151], ["M9", 90.160, 204.151],
  ["M9", 90.160, 210.151], ["M9", 90.160, 216.151], ["M9", 90.160, 244.151], ["M9", 90.160, 250.151],
  ["M9", 90.160, 256.151], ["M9", 90.160, 284.151], ["M9", 90.160, 290.151], ["M9", 90.160, 296.151],
  ["M9", 90.160, 324.151], ["M9", 90.160, 330.151], ["M9", 90.160, 336.151], ["M9", 90.160, 364.151],
  ["M9", 90.160, 370.151], ["M9", 90.160, 376.151], ["M9", 90.160, 404.151], ["M9", 90.160, 410.151],
  ["M9", 90.160, 416.151], ["M9", 90.160, 444.151], ["M9", 90.160, 450.151], ["M9", 90.160, 456.151],
  ["M9", 90.160, 484.151], ["M9", 90.160, 490.151], ["M9", 90.160, 496.151], ["M9", 90.160, 524.151],
  ["M9", 90.160, 530.151], ["M9", 90.160, 536.151], ["M9", 90.160, 564.151], ["M9", 90.160, 570.151],
  ["M9", 90.160, 576.151], ["M9", 90.160, 604.151], ["M9", 90.160, 610.151], ["M9", 90.160, 616.151],
  ["M9", 130.160, 4.151], ["M9", 130.160, 10.151], ["M9", 130.160, 16.151], ["M9", 130.160, 44.151],
  ["M9", 130.160, 50.151], ["M9", 130.160, 56.151], ["M9", 130.160, 84.151], ["M9", 130.160, 90.151],
  ["M9", 130.160, 96.151], ["M9", 130.160, 124.151], ["M9", 130.160, 130.151], ["M9", 130.160, 136.151],
  ["M9", 130.160, 164.151], ["M9", 130.160, 170.151], ["M9", 130.160, 176.151], ["M9", 130.160, 204.151],
  ["M9", 130.160, 210.151], ["M9", 130.160, 216.151], ["M9", 130.160, 244.151], ["M9", 130.160, 250.151],
  ["M9", 130.160, 256.151], ["M9", 130.160, 284.151], ["M9", 130.160, 290.151], ["M9", 130.160, 296.151],
  ["M9", 130.160, 324.151], ["M9", 130.160, 330.151], ["M9", 130.160, 336.151], ["M9", 130.160, 364.151],
  ["M9", 130.160, 370.151], ["M9", 130.160, 376.151], ["M9", 130.160, 404.151], ["M9", 130.160, 410.151],
  ["M9", 130.160, 416.151], ["M9", 130.160, 444.151], ["M9", 130.160, 450.151], ["M9", 130.160, 456.151],
  ["M9", 130.160, 484.151], ["M9", 130.160, 490.151], ["M9", 130.160, 496.151], ["M9", 130.160, 524.151],
  ["M9", 130.160, 530.151], ["M9", 130.160, 536.151], ["M9", 130.160, 564.151], ["M9", 130.160, 570.151],
  ["M9", 130.160, 576.151], ["M9", 130.160, 604.151], ["M9", 130.160, 610.151], ["M9", 130.160, 616.151],
  ["M9", 170.160, 4.151], ["M9", 170.160, 10.151], ["M9", 170.160, 16.151], ["M9", 170.160, 44.151],
  ["M9", 170.160, 50.151], ["M9", 170.160, 56.151], ["M9", 170.160, 84.151], ["M9", 170.160, 90.151],
  ["M9", 170.160, 96.151], ["M9", 170.160, 124.151], ["M9", 170.160, 130.151], ["M9", 170.160, 136.151],
  ["M9", 170.160, 164.151], ["M9", 170.160, 170.151], ["M9", 170.160, 176.151], ["M9", 170.160, 204.151],
  ["M9", 170.160, 210.151], ["M9", 170.160, 216.151], ["M9", 170.160, 244.151], ["M9", 170.160, 250.151],
  ["M9", 170.160, 256.151], ["M9", 170.160, 284.151], ["M9", 170.160, 290.151], ["M9", 170.160, 296.151],
  ["M9", 170.160, 324.151], ["M9", 170.160, 330.151], ["M9", 170.160, 336.151], ["M9", 170.160, 364.151],
  ["M9", 170.160, 370.151], ["M9", 170.160, 376.151], ["M9", 170.160, 404.151], ["M9", 170.160, 410.151],
  ["M9", 170.160, 416.151], ["M9", 170.160, 444.151], ["M9", 170.160, 450.151], ["M9", 170.160, 456.151],
  ["M9", 170.160, 484.151], ["M9", 170.160, 490.151], ["M9", 170.160, 496.151], ["M9", 170.160, 524.151],
  ["M9", 170.160, 530.151], ["M9", 170.160, 536.151], ["M9", 170.160, 564.151], ["M9", 170.160, 570.151],
  ["M9", 170.160, 576.151], ["M9", 170.160, 604.151], ["M9", 170.160, 610.151], ["M9", 170.160, 616.151],
  ["M9", 210.160, 4.151], ["M9", 210.160, 10.151], ["M9", 210.160, 16.151], ["M9", 210.160, 44.151],
  ["M9", 210.160, 50.151], ["M9", 210.160, 56.151], ["M9", 210.160, 84.151], ["M9", 210.160, 90.151],
  ["M9", 210.160, 96.151], ["M9", 210.160, 124.151], ["M9", 210.160, 130.151], ["M9", 210.160, 136.151],
  ["M9", 210.160, 164.151], ["M9", 210.160, 170.151], ["M9", 210.160, 176.151], ["M9", 210.160, 204.151],
  ["M9", 210.160, 210.151], ["M9", 210.160, 216.151], ["M9", 210.160, 244.151], ["M9", 210.160, 250.151],
  ["M9", 210.160, 256.151], ["M9", 210.160, 284.151], ["M9", 210.160, 290.151], ["M9", 210.160, 296.151],
  ["M9", 250.160, 4.151], ["M9", 250.160, 10.151], ["M9", 250.160, 16.151], ["M9", 250.160, 44.151],
  ["M9", 250.160, 50.151], ["M9", 250.160, 56.151], ["M9", 250.160, 84.151], ["M9", 250.160, 90.151],
  ["M9", 250.160, 96.151], ["M9", 250.160, 124.151], ["M9", 250.160, 130.151], ["M9", 250.160, 136.151],
  ["M9", 250.160, 164.151], ["M9", 250.160, 170.151], ["M9", 250.160, 176.151], ["M9", 250.160, 204.151],
  ["M9", 250.160, 210.151], ["M9", 250.160, 216.151], ["M9", 250.160, 244.151], ["M9", 250.160, 250.151],
  ["M9", 250.160, 256.151], ["M9", 250.160, 284.151], ["M9", 250.160, 290.151], ["M9", 250.160, 296.151],
  ["M9", 282.160, 4.151], ["M9", 282.160, 10.151], ["M9", 282.160, 16.151], ["M9", 282.160, 44.151],
  ["M9", 282.160, 50.151], ["M9", 282.160, 56.151], ["M9", 282.160, 84.151], ["M9", 282.160, 90.151],
  ["M9", 282.160, 96.151], ["M9", 282.160, 124.151], ["M9", 282.160, 130.151], ["M9", 282.160, 136.151],
  ["M9", 282.160, 164.151], ["M9", 282.160, 170.151], ["M9", 282.160, 176.151], ["M9", 282.160, 204.151],
  ["M9", 282.160, 210.151], ["M9", 282.160, 216.151], ["M9", 282.160, 244.151], ["M9", 282.160, 250.151],
  ["M9", 282.160, 256.151], ["M9", 282.160, 284.151], ["M9", 282.160, 290.151], ["M9", 282.160, 296.151],
  ["M9", 290.160, 4.151], ["M9", 290.160, 10.151], ["M9", 290.160, 16.151], ["M9", 290.160, 44.151],
  ["M9", 290.160, 50.151], ["M9", 290.160, 56.151], ["M9", 290.160, 84.151], ["M9", 290.160, 90.151],
  ["M9", 290.160, 96.151], ["M9", 290.160, 124.151], ["M9", 290.160, 130.151], ["M9", 290.160, 136.151],
  ["M9", 290.160, 164.151], ["M9", 290.160, 170.151], ["M9", 290.160, 176.151], ["M9", 290.160, 204.151],
  ["M9", 290.160, 210.151], ["M9", 290.160, 216.151], ["M9", 290.160, 244.151], ["M9", 290.160, 250.151],
  ["M9", 290.160, 256.151], ["M9", 290.160, 284.151], ["M9", 290.160, 290.151], ["M9", 290.160, 296.151],
  ["M9", 322.160, 4.151], ["M9", 322.160, 10.151], ["M9", 322.160, 16.151], ["M9", 322.160, 44.151],
  ["M9", 322.160, 50.151], ["M9", 322.160, 56.151], ["M9", 322.160, 84.151], ["M9", 322.160, 90.151],
  ["M9", 322.160, 96.151], ["M9", 322.160, 124.151], ["M9", 322.160, 130.151], ["M9", 322.160, 136.151],
  ["M9", 322.160, 164.151], ["M9", 322.160, 170.151], ["M9", 322.160, 176.151], ["M9", 322.160, 204.151],
  ["M9", 322.160, 210.151], ["M9", 322.160, 216.151], ["M9", 322.160, 244.151], ["M9", 322.160, 250.151],
  ["M9", 322.160, 256.151], ["M9", 322.160, 284.151], ["M9", 322.160, 290.151], ["M9", 322.160, 296.151],
  ["M9", 330.160, 4.151], ["M9", 330.160, 10.151], ["M9", 330.160, 16.151], ["M9", 330.160, 44.151],
  ["M9", 330.160, 50.151], ["M9", 330.160, 56.151], ["M9", 330.160, 84.151], ["M9", 330.160, 90.151],
  ["M9", 330.160, 96.151], ["M9", 330.160, 124.151], ["M9", 330.160, 130.151], ["M9", 330.160, 136.151],
  ["M9", 330.160, 164.151], ["M9", 330.160, 170.151], ["M9", 330.160, 176.151], ["M9", 330.160, 204.151],
  ["M9", 330.160, 210.151], ["M9", 330.160, 216.151], ["M9", 330.160, 244.151], ["M9", 330.160, 250.151],
  ["M9", 330.160, 256.151], ["M9", 330.160, 284.151], ["M9", 330.160, 290.151], ["M9", 330.160, 296.151],
  ["M9", 362.160, 4.151], ["M9", 362.160, 10.151], ["M9", 362.160, 16.151], ["M9", 362.160, 44.151],
  ["M9", 362.160, 50.151], ["M9", 362.160, 56.151], ["M9", 362.160, 84.151], ["M9", 362.160, 90.151],
  ["M9", 362.160, 96.151], ["M9", 362.160, 124.151], ["M9", 362.160, 130.151], ["M9", 362.160, 136.151],
  ["M9", 362.160, 164.151], ["M9", 362.160, 170.151], ["M9", 362.160, 176.151], ["M9", 362.160, 204.151],
  ["M9", 362.160, 210.151], ["M9", 362.160, 216.151], ["M9", 362.160, 244.151], ["M9", 362.160, 250.151],
  ["M9", 362.160, 256.151], ["M9", 362.160, 284.151], ["M9", 362.160, 290.151], ["M9", 362.160, 296.151],
  ["M9", 370.160, 4.151], ["M9", 370.160, 10.151], ["M9", 370.160, 16.151], ["M9", 370.160, 44.151],
  ["M9", 370.160, 50.151], ["M9", 370.160, 56.151], ["M9", 370.160, 84.151], ["M9", 370.160, 90.151],
  ["M9", 370.160, 96.151], ["M9", 370.160, 124.151], ["M9", 370.160, 130.151], ["M9", 370.160, 136.151],
  ["M9", 370.160, 164.151], ["M9", 370.160, 170.151], ["M9", 370.160, 176.151], ["M9", 370.160, 204.151],
  ["M9", 370.160, 210.151], ["M9", 370.160, 216.151], ["M9", 370.160, 244.151], ["M9", 370.160, 250.151],
  ["M9", 370.160, 256.151], ["M9", 370.160, 284.151], ["M9", 370.160, 290.151], ["M9", 370.160, 296.151],
]
sources.VSS = [
  ["M9", 22.160, 24.151], ["M9", 22.160, 30.151], ["M9", 22.160, 36.151], ["M9", 22.160, 64.151],
  ["M9", 22.160, 70.151], ["M9", 22.160, 76.151], ["M9", 22.160, 104.151], ["M9", 22.160, 110.151],
  ["M9", 22.160, 116.151], ["M9", 22.160, 144.151], ["M9", 22.160, 150.151], ["M9", 22.160, 156.151],
  ["M9", 22.160, 184.151], ["M9", 22.160, 190.151], ["M9", 22.160, 196.151], ["M9", 22.160, 224.151],
  ["M9", 22.160, 230.151], ["M9", 22.160, 236.151], ["M9", 22.160, 264.151], ["M9", 22.160, 270.151],
  ["M9", 22.160, 276.151], ["M9", 22.160, 304.151], ["M9", 22.160, 310.151], ["M9", 22.160, 316.151],
  ["M9", 22.160, 344.151], ["M9", 22.160, 350.151], ["M9", 22.160, 356.151], ["M9", 22.160, 384.151],
  ["M9", 22.160, 390.151], ["M9", 22.160, 396.151], ["M9", 22.160, 424.151], ["M9", 22.160, 430.151],
  ["M9", 22.160, 436.151], ["M9", 22.160, 464.151], ["M9", 22.160, 470.151], ["M9", 22.160, 476.151],
  ["M9", 22.160, 504.151], ["M9", 22.160, 510.151], ["M9", 22.160, 516.151], ["M9", 22.160, 544.151],
  ["M9", 22.160, 550.151], ["M9", 22.160, 556.151], ["M9", 22.160, 584.151], ["M9", 22.160, 590.151],
  ["M9", 22.160, 596.151], ["M9", 22.160, 624.151], ["M9", 22.160, 630.151], ["M9", 22.160, 636.151],
  ["M9", 30.160, 24.151], ["M9", 30.160, 30.151], ["M9", 30.160, 36.151], ["M9", 30.160, 64.151],
  ["M9", 30.160, 70.151], ["M9", 30.160, 76.151], ["M9", 30.160, 104.151], ["M9", 30.160, 110.151],
  ["M9", 30.160, 116.151], ["M9", 30.160, 144.151], ["M9", 30.160, 150.151], ["M9", 30.160, 156.151],
  ["M9", 30.160, 184.151], ["M9", 30.160, 190.151], ["M9", 30.160, 196.151], ["M9", 30.160, 224.151],
  ["M9", 30.160, 230.151], ["M9", 30.160, 236.151], ["M9", 30.160, 264.151], ["M9", 30.160, 270.151],
  ["M9", 30.160, 276.151], ["M9", 30.160, 304.151], ["M9", 30.160, 310.151], ["M9", 30.160, 316.151],
  ["M9", 30.160, 344.151], ["M9", 30.160, 350.151], ["M9", 30.160, 356.151], ["M9", 30.160, 384.151],
  ["M9", 30.160, 390.151], ["M9", 30.160, 396.151], ["M9", 30.160, 424.151], ["M9", 30.160, 430.151],
  ["M9", 30.160, 436.151], ["M9", 30.160, 464.151], ["M9", 30.160, 470.151], ["M9", 30.160, 476.151],
  ["M9", 30.160, 504.151], ["M9", 30.160, 510.151], ["M9", 30.160, 516.151], ["M9", 30.160, 544.151],
  ["M9", 30.160, 550.151], ["M9", 30.160, 556.151], ["M9", 30.160, 584.151], ["M9", 30.160, 590.151],
  ["M9", 30.160, 596.151], ["M9", 30.160, 624.151], ["M9", 30.160, 630.151], ["M9", 30.160, 636.151],
  ["M9", 62.160, 24.151], ["M9", 62.160, 30.151], ["M9", 62.160, 36.151], ["M9", 62.160, 64.151],
  ["M9", 62.160, 70.151], ["M9", 62.160, 76.151], ["M9", 62.160, 104.151], ["M9", 62.160, 110.151],
  ["M9", 62.160, 116.151], ["M9", 62.160, 144.151], ["M9", 62.160, 150.151], ["M9", 62.160, 156.151],
  ["M9", 62.160, 184.151], ["M9", 62.160, 190.151], ["M9", 62.160, 196.151], ["M9", 62.160, 224.151],
  ["M9", 62.160, 230.151], ["M9", 62.160, 236.151], ["M9", 62.160, 264.151], ["M9", 62.160, 270.151],
  ["M9", 62.160, 276.151], ["M9", 62.160, 304.151], ["M9", 62.160, 310.151], ["M9", 62.160, 316.151],
  ["M9", 62.160, 344.151], ["M9", 62.160, 350.151], ["M9", 62.160, 356.151], ["M9", 62.160, 384.151],
  ["M9", 62.160, 390.151], ["M9", 62.160, 396.151], ["M9", 62.160, 424.151], ["M9", 62.160, 430.151],
  ["M9", 62.160, 436.151], ["M9", 62.160, 464.151], ["M9", 62.160, 470.151], ["M9", 62.160, 476.151],
  ["M9", 62.160, 504.151], ["M9", 62.160, 510.151], ["M9", 62.160, 516.151], ["M9", 62.160, 544.151],
  ["M9", 62.160, 550.151], ["M9", 62.160, 556.151], ["M9", 62.160, 584.151], ["M9", 62.160, 590.151],
  ["M9", 62.160, 596.151], ["M9", 62.160, 624.151], ["M9", 62.160, 630.151], ["M9", 62.160, 636.151],
  ["M9", 70.160, 24.151], ["M9", 70.160, 30.151], ["M9", 70.160, 36.151], ["M9", 70.160, 64.151],
  ["M9", 70.160, 70.151], ["M9", 70.160, 76.151], ["M9", 70.160, 104.151], ["M9", 70.160, 110.151],
  ["M9", 70.160, 116.151], ["M9", 70.160, 144.151], ["M9", 70.160, 150.151], ["M9", 70.160, 156.151],
  ["M9", 70.160, 184.151], ["M9", 70.160, 190.151], ["M9", 70.160, 196.151], ["M9", 70.160, 224.151],
  ["M9", 70.160, 230.151], ["M9", 70.160, 236.151], ["M9", 70.160, 264.151], ["M9", 70.160, 270.151],
  ["M9", 70.160, 276.151], ["M9", 70.160, 304.151], ["M9", 70.160, 310.151], ["M9", 70.160, 316.151],
  ["M9", 70.160, 344.151], ["M9", 70.160, 350.151], ["M9", 70.160, 356.151], ["M9", 70.160, 384.151],
  ["M9", 70.160, 390.151], ["M9", 70.160, 396.151], ["M9", 70.160, 424.151], ["M9", 70.160, 430.151],
  ["M9", 70.160, 436.151], ["M9", 70.160, 464.151], ["M9", 70.160, 470.151], ["M9", 70.160, 476.151],
  ["M9", 70.160, 504.151], ["M9", 70.160, 510.151], ["M9", 70.160, 516.151], ["M9", 70.160, 544.151],
  ["M9", 70.160, 550.151], ["M9", 70.160, 556.151], ["M9", 70.160, 584.151], ["M9", 70.160, 590.151],
  ["M9", 70.160, 596.151], ["M9", 70.160, 624.151], ["M9", 70.160, 630.151], ["M9", 70.160, 636.151],
  ["M9", 102.160, 24.151], ["M9", 102.160, 30.151], ["M9", 102.160, 36.151], ["M9", 102.160, 64.151],
  ["M9", 102.160, 70.151], ["M9", 102.160, 76.151], ["M9", 102.160, 104.151], ["M9", 102.160, 110.151],
  ["M9", 102.160, 116.151], ["M9", 102.160, 144.151], ["M9", 102.160, 150.151], ["M9", 102.160, 156.151],
  ["M9", 102.160, 184.151], ["M9", 102.160, 190.151], ["M9", 102.160, 196.151], ["M9", 102.160, 224.151],
  ["M9", 102.160, 230.151], ["M9", 102.160, 236.151], ["M9", 102.160, 264.151], ["M9", 102.160, 270.151],
  ["M9", 102.160, 276.151], ["M9", 102.160, 304.151], ["M9", 102.160, 310.151], ["M9", 102.160, 316.151],
  ["M9", 102.160, 344.151], ["M9", 102.160, 350.151], ["M9", 102.160, 356.151], ["M9", 102.160, 384.151],
  ["M9", 102.160, 390.151], ["M9", 102.160, 396.151], ["M9", 102.160, 424.151], ["M9", 102.160, 430.151],
  ["M9", 102.160, 436.151], ["M9", 102.160, 464.151], ["M9", 102.160, 470.151], ["M9", 102.160, 476.151],
  ["M9", 102.160, 504.151], ["M9", 102.160, 510.151], ["M9", 102.160, 516.151], ["M9", 102.160, 544.151],
  ["M9", 102.160, 550.151], ["M9", 102.160, 556.151], ["M9", 102.160, 584.151], ["M9", 102.160, 590.151],
  ["M9", 102.160, 596.151], ["M9", 102.160, 624.151], ["M9", 102.160, 630.151], ["M9", 102.160, 636.151],
  ["M9", 110.160, 24.151], ["M9", 110.160, 30.151], ["M9", 110.160, 36.151], ["M9", 110.160, 64.151],
  ["M9", 110.160, 70.151], ["M9", 110.160, 76.151], ["M9", 110.160, 104.151], ["M9", 110.160, 110.151],
  ["M9", 110.160, 116.151], ["M9", 110.160, 144.151], ["M9", 110.160, 150.151], ["M9", 110.160, 156.151],
  ["M9", 110.160, 184.151], ["M9", 110.160, 190.151], ["M9", 110.160, 196.151], ["M9", 110.160, 224.151],
  ["M9", 110.160, 230.151], ["M9", 110.160, 236.151], ["M9", 110.160, 264.151], ["M9", 110.160, 270.151],
  ["M9", 110.160, 276.151], ["M9", 110.160, 304.151], ["M9", 110.160, 310.151], ["M9", 110.160, 316.151],
  ["M9", 110.160, 344.151], ["M9", 110.160, 350.151], ["M9", 110.160, 356.151], ["M9", 110.160, 384.151],
  ["M9", 110.160, 390.151], ["M9", 110.160, 396.151], ["M9", 110.160, 424.151], ["M9", 110.160, 430.151],
  ["M9", 110.160, 436.151], ["M9", 110.160, 464.151], ["M9", 110.160, 470.151], ["M9", 110.160, 476.151],
  ["M9", 110.160, 504.151], ["M9", 110.160, 510.151], ["M9", 110.160, 516.151], ["M9", 110.160, 544.151],
  ["M9", 110.160, 550.151], ["M9", 110.160, 556.151], ["M9", 110.160, 584.151], ["M9", 110.160, 590.151],
  ["M9", 110.160, 596.151], ["M9", 110.160, 624.151], ["M9", 110.160, 630.151], ["M9", 110.160, 636.151],
  ["M9", 142.160, 24.151], ["M9", 142.160, 30.151], ["M9", 142.160, 36.151], ["M9", 142.160, 64.151],
  ["M9", 142.160, 70.151], ["M9", 142.160, 76.151], ["M9", 142.160, 104.151], ["M9", 142.160, 110.151],
  ["M9", 142.160, 116.151], ["M9", 142.160, 144.151], ["M9", 142.160, 150.151], ["M9", 142.160, 156.151],
  ["M9", 142.160, 184.151], ["M9", 142.160, 190.151], ["M9", 142.160, 196.151], ["M9", 142.160, 224.151],
  ["M9", 142.160, 230.151], ["M9", 142.160, 236.151], ["M9", 142.160, 264.151], ["M9", 142.160, 270.151],
  ["M9", 142.160, 276.151], ["M9", 142.160, 304.151], ["M9", 142.160, 310.151], ["M9", 142.160, 316.151],
  ["M9", 142.160, 344.151], ["M9", 142.160, 350.151], ["M9", 142.160, 356.151], ["M9", 142.160, 384.151],
  ["M9", 142.160, 390.151], ["M9", 142.160, 396.151], ["M9", 142.160, 424.151], ["M9", 142.160, 430.151],
  ["M9", 142.160, 436.151], ["M9", 142.160, 464.151], ["M9", 142.160, 470.151], ["M9", 142.160, 476.151],
  ["M9", 142.160, 504.151], ["M9", 142.160, 510.151], ["M9", 142.160, 516.151], ["M9", 142.160, 544.151],
  ["M9", 142.160, 550.151], ["M9", 142.160, 556.151], ["M9", 142.160, 584.151], ["M9", 142.160, 590.151],
  ["M9", 142.160, 596.151], ["M9", 142.160, 624.151], ["M9", 142.160, 630.151], ["M9", 142.160, 636.151],
  ["M9", 150.160, 24.151], ["M9", 150.160, 30.151], ["M9", 150.160, 36.151], ["M9", 150.160, 64.151],
  ["M9", 150.160, 70.151], ["M9", 150.160, 76.151], ["M9", 150.160, 104.151], ["M9", 150.160, 110.151],
  ["M9", 150.160, 116.151], ["M9", 150.160, 144.151], ["M9", 150.160, 150.151], ["M9", 150.160, 156.151],
  ["M9", 150.160, 184.151], ["M9", 150.160, 190.151], ["M9", 150.160, 196.151], ["M9", 150.160, 224.151],
  ["M9", 150.160, 230.151], ["M9", 150.160, 236.151], ["M9", 150.160, 264.151], ["M9", 150.160, 270.151],
  ["M9", 150.160, 276.151], ["M9", 150.160, 304.151], ["M9", 150.160, 310.151], ["M9", 150.160, 316.151],
  ["M9", 150.160, 344.151], ["M9", 150.160, 350.151], ["M9", 150.160, 356.151], ["M9", 150.160, 384.151],
  ["M9", 150.160, 390.151], ["M9", 150.160, 396.151], ["M9", 150.160, 424.151], ["M9", 150.160, 430.151],
  ["M9", 150.160, 436.151], ["M9", 150.160, 464.151], ["M9", 150.160, 470.151], ["M9", 150.160, 476.151],
  ["M9", 150.160, 504.151], ["M9", 150.160, 510.151], ["M9", 150.160, 516.151], ["M9", 150.160, 544.151],
  ["M9", 150.160, 550.151], ["M9", 150.160, 556.151], ["M9", 150.160, 584.151], ["M9", 150.160, 590.151],
  ["M9", 150.160, 596.151], ["M9", 150.160, 624.151], ["M9", 150.160, 630.151], ["M9", 150.160, 636.151],
  ["M9", 182.160, 24.151], ["M9", 182.160, 30.151], ["M9", 182.160, 36.151], ["M9", 182.160, 64.151],
  ["M9", 182.160, 70.151], ["M9", 182.160, 76.151], ["M9", 182.160, 104.151], ["M9", 182.160, 110.151],
  ["M9", 182.160, 116.151], ["M9", 182.160, 144.151], ["M9", 182.160, 150.151], ["M9", 182.160, 156.151],
  ["M9", 182.160, 184.151], ["M9", 182.160, 190.151], ["M9", 182.160, 196.151], ["M9", 182.160, 224.151],
  ["M9", 182.160, 230.151], ["M9", 182.160, 236.151], ["M9", 182.160, 264.151], ["M9", 182.160, 270.151],
  ["M9", 182.160, 276.151], ["M9", 182.160, 304.151], ["M9", 182.160, 310.151], ["M9", 182.160, 316.151],
  ["M9", 182.160, 344.151], ["M9", 182.160, 350.151], ["M9", 182.160, 356.151], ["M9", 182.160, 384.151],
  ["M9", 182.160, 390.151], ["M9", 182.160, 396.151], ["M9", 182.160, 424.151], ["M9", 182.160, 430.151],
  ["M9", 182.160, 436.151], ["M9", 182.160, 464.151], ["M9", 182.160, 470.151], ["M9", 182.160, 476.151],
  ["M9", 182.160, 504.151], ["M9", 182.160, 510.151], ["M9", 182.160, 516.151], ["M9", 182.160, 544.151],
  ["M9", 182.160, 550.151], ["M9", 182.160, 556.151], ["M9", 182.160, 584.151], ["M9", 182.160, 590.151],
  ["M9", 182.160, 596.151], ["M9", 182.160, 624.151], ["M9", 182.160, 630.151], ["M9", 182.160, 636.151],
  ["M9", 190.160, 24.151], ["M9", 190.160, 30.151], ["M9", 190.160, 36.151], ["M9", 190.160, 64.151],
  ["M9", 190.160, 70.151], ["M9", 190.160, 76.151], ["M9", 190.160, 104.151], ["M9", 190.160, 110.151],
  ["M9", 190.160, 116.151], ["M9", 190.160, 144.151], ["M9", 190.160, 150.151], ["M9", 190.160, 156.151],
  ["M9", 190.160, 184.151], ["M9", 190.160, 190.151], ["M9", 190.160, 196.151], ["M9", 190.160, 224.151],
  ["M9", 190.160, 230.151], ["M9", 190.160, 236.151], ["M9", 190.160, 264.151], ["M9", 190.160, 270.151],
  ["M9", 190.160, 276.151], ["M9", 190.160, 304.151], ["M9", 190.160, 310.151], ["M9", 190.160, 316.151],
  ["M9", 190.160, 344.151], ["M9", 190.160, 350.151], ["M9", 190.160, 356.151], ["M9", 190.160, 384.151],
  ["M9", 190.160, 390.151], ["M9", 190.160, 396.151], ["M9", 190.160, 424.151], ["M9", 190.160, 430.151],
  ["M9", 190.160, 436.151], ["M9", 190.160, 464.151], ["M9", 190.160, 470.151], ["M9", 190.160, 476.151],
  ["M9", 190.160, 504.151], ["M9", 190.160, 510.151], ["M9", 190.160, 516.151], ["M9", 190.160, 544.151],
  ["M9", 190.160, 550.151], ["M9", 190.160, 556.151], ["M9", 190.160, 584.151], ["M9", 190.160, 590.151],
  ["M9", 190.160, 596.151], ["M9", 190.160, 624.151], ["M9", 190.160, 630.151], ["M9", 190.160, 636.151],
  ["M9", 222.160, 24.151], ["M9", 222.160, 30.151], ["M9", 222.160, 36.151], ["M9", 222.160, 64.151],
  ["M9", 222.160, 70.151], ["M9", 222.160, 76.151], ["M9", 222.160, 104.151], ["M9", 222.160, 110.151],
  ["M9", 222.160, 116.151], ["M9", 222.160, 144.151], ["M9", 222.160, 150.151], ["M9", 222.160, 156.151],
  ["M9", 222.160, 184.151], ["M9", 222.160, 190.151], ["M9", 222.160, 196.151], ["M9", 222.160, 224.151],
  ["M9", 222.160, 230.151], ["M9", 222.160, 236.151], ["M9", 222.160, 264.151], ["M9", 222.160, 270.151],
  ["M9", 222.160, 276.151], ["M9", 222.160, 304.151], ["M9", 222.160, 310.151], ["M9", 222.160, 316.151],
  ["M9", 230.160, 24.151], ["M9", 230.160, 30.151], ["M9", 230.160, 36.151], ["M9", 230.160, 64.151],
  ["M9", 230.160, 70.151], ["M9", 230.160, 76.151], ["M9", 230.160, 104.151], ["M9", 230.160, 110.151],
  ["M9", 230.160, 116.151], ["M9", 230.160, 144.151], ["M9", 230.160, 150.151], ["M9", 230.160, 156.151],
  ["M9", 230.160, 184.151], ["M9", 230.160, 190.151], ["M9", 230.160, 196.151], ["M9", 230.160, 224.151],
  ["M9", 230.160, 230.151], ["M9", 230.160, 236.151], ["M9", 230.160, 264.151], ["M9", 230.160, 270.151],
  ["M9", 230.160, 276.151], ["M9", 230.160, 304.151], ["M9", 230.160, 310.151], ["M9", 230.160, 316.151],
  ["M9", 262.160, 24.151], ["M9", 262.160, 30.151], ["M9", 262.160, 36.151], ["M9", 262.160, 64.151],
  ["M9", 262.160, 70.151], ["M9", 262.160, 76.151], ["M9", 262.160, 104.151], ["M9", 262.160, 110.151],
  ["M9", 262.160, 116.151], ["M9", 262.160, 144.151], ["M9", 262.160, 150.151], ["M9", 262.160, 156.151],
  ["M9", 262.160, 184.151], ["M9", 262.160, 190.151], ["M9", 262.160, 196.151], ["M9", 262.160, 224.151],
  ["M9", 262.160, 230.151], ["M9", 262.160, 236.151], ["M9", 262.160, 264.151], ["M9", 262.160, 270.151],
  ["M9", 262.160, 276.151], ["M9", 262.160, 304.151], ["M9", 262.160, 310.151], ["M9", 262.160, 316.151],
  ["M9", 270.160, 24.151], ["M9", 270.160, 30.151], ["M9", 270.160, 36.151], ["M9", 270.160, 64.151],
  ["M9", 270.160, 70.151], ["M9", 270.160, 76.151], ["M9", 270.160, 104.151], ["M9", 270.160, 110.151],
  ["M9", 270.160, 116.151], ["M9", 270.160, 144.151], ["M9", 270.160, 150.151], ["M9", 270.160, 156.151],
  ["M9", 270.160, 184.151], ["M9", 270.160, 190.151], ["M9", 270.160, 196.151], ["M9", 270.160, 224.151],
  ["M9", 270.160, 230.151], ["M9", 270.160, 236.151], ["M9", 270.160, 264.151], ["M9", 270.160, 270.151],
  ["M9", 270.160, 276.151], ["M9", 270.160, 304.151], ["M9", 270.160, 310.151], ["M9", 270.160, 316.151],
  ["M9", 302.160, 24.151], ["M9", 302.160, 30.151], ["M9", 302.160, 36.151], ["M9", 302.160, 64.151],
  ["M9", 302.160, 70.151], ["M9", 302.160, 76.151], ["M9", 302.160, 104.151], ["M9", 302.160, 110.151],
  ["M9", 302.160, 116.151], ["M9", 302.160, 144.151], ["M9", 302.160, 150.151], ["M9", 302.160, 156.151],
  ["M9", 302.160, 184.151], ["M9", 302.160, 190.151], ["M9", 302.160, 196.151], ["M9", 302.160, 224.151],
  ["M9", 302.160, 230.151], ["M9", 302.160, 236.151], ["M9", 302.160, 264.151], ["M9", 302.160, 270.151],
  ["M9", 302.160, 276.151], ["M9", 302.160, 304.151], ["M9", 302.160, 310.151], ["M9", 302.160, 316.151],
  ["M9", 310.160, 24.151], ["M9", 310.160, 30.151], ["M9", 310.160, 36.151], ["M9", 310.160, 64.151],
  ["M9", 310.160, 70.151], ["M9", 310.160, 76.151], ["M9", 310.160, 104.151], ["M9", 310.160, 110.151],
  ["M9", 310.160, 116.151], ["M9", 310.160, 144.151], ["M9", 310.160, 150.151], ["M9", 310.160, 156.151],
  ["M9", 310.160, 184.151], ["M9", 310.160, 190.151], ["M9", 310.160, 196.151], ["M9", 310.160, 224.151],
  ["M9", 310.160, 230.151], ["M9", 310.160, 236.151], ["M9", 310.160, 264.151], ["M9", 310.160, 270.151],
  ["M9", 310.160, 276.151], ["M9", 310.160, 304.151], ["M9", 310.160, 310.151], ["M9", 310.160, 316.151],
  ["M9", 342.160, 24.151], ["M9", 342.160, 30.151], ["M9", 342.160, 36.151], ["M9", 342.160, 64.151],
  ["M9", 342.160, 70.151], ["M9", 342.160, 76.151], ["M9", 342.160, 104.151], ["M9", 342.160, 110.151],
  ["M9", 342.160, 116.151], ["M9", 342.160, 144.151], ["M9", 342.160, 150.151], ["M9", 342.160, 156.151],
  ["M9", 342.160, 184.151], ["M9", 342.160, 190.151], ["M9", 342.160, 196.151], ["M9", 342.160, 224.151],
  ["M9", 342.160, 230.151], ["M9", 342.160, 236.151], ["M9", 342.160, 264.151], ["M9", 342.160, 270.151],
  ["M9", 342.160, 276.151], ["M9", 342.160, 304.151], ["M9", 342.160, 310.151], ["M9", 342.160, 316.151],
  ["M9", 350.160, 24.151], ["M9", 350.160, 30.151], ["M9", 350.160, 36.151], ["M9", 350.160, 64.151],
  ["M9", 350.160, 70.151], ["M9", 350.160, 76.151], ["M9", 350.160, 104.151], ["M9", 350.160, 110.151],
  ["M9", 350.160, 116.151], ["M9", 350.160, 144.151], ["M9", 350.160, 150.151], ["M9", 350.160, 156.151],
  ["M9", 350.160, 184.151], ["M9", 350.160, 190.151], ["M9", 350.160, 196.151], ["M9", 350.160, 224.151],
  ["M9", 350.160, 230.151], ["M9", 350.160, 236.151], ["M9", 350.160, 264.151], ["M9", 350.160, 270.151],
  ["M9", 350.160, 276.151], ["M9", 350.160, 304.151], ["M9", 350.160, 310.151], ["M9", 350.160, 316.151],
]
# POWER SOURCES END
