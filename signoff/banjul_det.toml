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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# POWER SOURCES BEGIN
# Written by scripts/power_sources.py from the top's DEF: bumps of each rail every
# 40 um on the M9 straps, the other rail's offset by half that, three feed
# points along the strap under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 9.360, 4.151], ["M9", 9.360, 10.151], ["M9", 9.360, 16.151], ["M9", 9.360, 44.151],
  ["M9", 9.360, 50.151], ["M9", 9.360, 56.151], ["M9", 9.360, 84.151], ["M9", 9.360, 90.151],
  ["M9", 9.360, 96.151], ["M9", 9.360, 124.151], ["M9", 9.360, 130.151], ["M9", 9.360, 136.151],
  ["M9", 9.360, 164.151], ["M9", 9.360, 170.151], ["M9", 9.360, 176.151], ["M9", 9.360, 204.151],
  ["M9", 9.360, 210.151], ["M9", 9.360, 216.151], ["M9", 9.360, 244.151], ["M9", 9.360, 250.151],
  ["M9", 9.360, 256.151], ["M9", 9.360, 284.151], ["M9", 9.360, 290.151], ["M9", 9.360, 296.151],
  ["M9", 9.360, 324.151], ["M9", 9.360, 330.151], ["M9", 9.360, 336.151], ["M9", 9.360, 364.151],
  ["M9", 9.360, 370.151], ["M9", 9.360, 376.151], ["M9", 9.360, 404.151], ["M9", 9.360, 410.151],
  ["M9", 9.360, 416.151], ["M9", 9.360, 444.151], ["M9", 9.360, 450.151], ["M9", 9.360, 456.151],
  ["M9", 9.360, 484.151], ["M9", 9.360, 490.151], ["M9", 9.360, 496.151], ["M9", 9.360, 524.151],
  ["M9", 9.360, 530.151], ["M9", 9.360, 536.151], ["M9", 9.360, 564.151], ["M9", 9.360, 570.151],
  ["M9", 9.360, 576.151], ["M9", 9.360, 604.151], ["M9", 9.360, 610.151], ["M9", 9.360, 616.151],
  ["M9", 49.360, 4.151], ["M9", 49.360, 10.151], ["M9", 49.360, 16.151], ["M9", 49.360, 44.151],
  ["M9", 49.360, 50.151], ["M9", 49.360, 56.151], ["M9", 49.360, 84.151], ["M9", 49.360, 90.151],
  ["M9", 49.360, 96.151], ["M9", 49.360, 124.151], ["M9", 49.360, 130.151], ["M9", 49.360, 136.151],
  ["M9", 49.360, 164.151], ["M9", 49.360, 170.151], ["M9", 49.360, 176.151], ["M9", 49.360, 204.151],
  ["M9", 49.360, 210.151], ["M9", 49.360, 216.151], ["M9", 49.360, 244.151], ["M9", 49.360, 250.151],
  ["M9", 49.360, 256.151], ["M9", 49.360, 284.151], ["M9", 49.360, 290.151], ["M9", 49.360, 296.151],
  ["M9", 49.360, 324.151], ["M9", 49.360, 330.151], ["M9", 49.360, 336.151], ["M9", 49.360, 364.151],
  ["M9", 49.360, 370.151], ["M9", 49.360, 376.151], ["M9", 49.360, 404.151], ["M9", 49.360, 410.151],
  ["M9", 49.360, 416.151], ["M9", 49.360, 444.151], ["M9", 49.360, 450.151], ["M9", 49.360, 456.151],
  ["M9", 49.360, 484.151], ["M9", 49.360, 490.151], ["M9", 49.360, 496.151], ["M9", 49.360, 524.151],
  ["M9", 49.360, 530.151], ["M9", 49.360, 536.151], ["M9", 49.360, 564.151], ["M9", 49.360, 570.151],
  ["M9", 49.360, 576.151], ["M9", 49.360, 604.151], ["M9", 49.360, 610.151], ["M9", 49.360, 616.151],
  ["M9", 89.360, 4.151], ["M9", 89.360, 10.151], ["M9", 89.360, 16.151], ["M9", 89.360, 44.151],
  ["M9", 89.360, 50.151], ["M9", 89.360, 56.151], ["M9", 89.360, 84.151], ["M9", 89.360, 90.151],
  ["M9", 89.360, 96.151], ["M9", 89.360, 124.151], ["M9", 89.360, 130.151], ["M9", 89.360, 136.151],
  ["M9", 89.360, 164.151], ["M9", 89.360, 170.151], ["M9", 89.360, 176.151], ["M9", 89.360, 204.151],
  ["M9", 89.360, 210.151], ["M9", 89.360, 216.151], ["M9", 89.360, 244.151], ["M9", 89.360, 250.151],
  ["M9", 89.360, 256.151], ["M9", 89.360, 284.151], ["M9", 89.360, 290.151], ["M9", 89.360, 296.151],
  ["M9", 89.360, 324.151], ["M9", 89.360, 330.151], ["M9", 89.360, 336.151], ["M9", 89.360, 364.151],
  ["M9", 89.360, 370.151], ["M9", 89.360, 376.151], ["M9", 89.360, 404.151], ["M9", 89.360, 410.151],
  ["M9", 89.360, 416.151], ["M9", 89.360, 444.151], ["M9", 89.360, 450.151], ["M9", 89.360, 456.151],
  ["M9", 89.360, 484.151], ["M9", 89.360, 490.151], ["M9", 89.360, 496.151], ["M9", 89.360, 524.151],
  ["M9", 89.360, 530.151], ["M9", 89.360, 536.151], ["M9", 89.360, 564.151], ["M9", 89.360, 570.151],
  ["M9", 89.360, 576.151], ["M9", 89.360, 604.151], ["M9", 89.360, 610.151], ["M9", 89.360, 616.151],
  ["M9", 129.360, 4.151], ["M9", 129.360, 10.151], ["M9", 129.360, 16.151], ["M9", 129.360, 44.151],
  ["M9", 129.360, 50.151], ["M9", 129.360, 56.151], ["M9", 129.360, 84.151], ["M9", 129.360, 90.151],
  ["M9", 129.360, 96.151], ["M9", 129.360, 124.151], ["M9", 129.360, 130.151], ["M9", 129.360, 136.151],
  ["M9", 129.360, 164.151], ["M9", 129.360, 170.151], ["M9", 129.360, 176.151], ["M9", 129.360, 204.151],
  ["M9", 129.360, 210.151], ["M9", 129.360, 216.151], ["M9", 129.360, 244.151], ["M9", 129.360, 250.151],
  ["M9", 129.360, 256.151], ["M9", 129.360, 284.151], ["M9", 129.360, 290.151], ["M9", 129.360, 296.151],
  ["M9", 129.360, 324.151], ["M9", 129.360, 330.151], ["M9", 129.360, 336.151], ["M9", 129.360, 364.151],
  ["M9", 129.360, 370.151], ["M9", 129.360, 376.151], ["M9", 129.360, 404.151], ["M9", 129.360, 410.151],
  ["M9", 129.360, 416.151], ["M9", 129.360, 444.151], ["M9", 129.360, 450.151], ["M9", 129.360, 456.151],
  ["M9", 129.360, 484.151], ["M9", 129.360, 490.151], ["M9", 129.360, 496.151], ["M9", 129.360, 524.151],
  ["M9", 129.360, 530.151], ["M9", 129.360, 536.151], ["M9", 129.360, 564.151], ["M9", 129.360, 570.151],
  ["M9", 129.360, 576.151], ["M9", 129.360, 604.151], ["M9", 129.360, 610.151], ["M9", 129.360, 616.151],
  ["M9", 169.360, 4.151], ["M9", 169.360, 10.151], ["M9", 169.360, 16.151], ["M9", 169.360, 44.151],
  ["M9", 169.360, 50.151], ["M9", 169.360, 56.151], ["M9", 169.360, 84.151], ["M9", 169.360, 90.151],
  ["M9", 169.360, 96.151], ["M9", 169.360, 124.151], ["M9", 169.360, 130.151], ["M9", 169.360, 136.151],
  ["M9", 169.360, 164.151], ["M9", 169.360, 170.151], ["M9", 169.360, 176.151], ["M9", 169.360, 204.151],
  ["M9", 169.360, 210.151], ["M9", 169.360, 216.151], ["M9", 169.360, 244.151], ["M9", 169.360, 250.151],
  ["M9", 169.360, 256.151], ["M9", 169.360, 284.151], ["M9", 169.360, 290.151], ["M9", 169.360, 296.151],
  ["M9", 169.360, 324.151], ["M9", 169.360, 330.151], ["M9", 169.360, 336.151], ["M9", 169.360, 364.151],
  ["M9", 169.360, 370.151], ["M9", 169.360, 376.151], ["M9", 169.360, 404.151], ["M9", 169.360, 410.151],
  ["M9", 169.360, 416.151], ["M9", 169.360, 444.151], ["M9", 169.360, 450.151], ["M9", 169.360, 456.151],
  ["M9", 169.360, 484.151], ["M9", 169.360, 490.151], ["M9", 169.360, 496.151], ["M9", 169.360, 524.151],
  ["M9", 169.360, 530.151], ["M9", 169.360, 536.151], ["M9", 169.360, 564.151], ["M9", 169.360, 570.151],
  ["M9", 169.360, 576.151], ["M9", 169.360, 604.151], ["M9", 169.360, 610.151], ["M9", 169.360, 616.151],
  ["M9", 209.360, 4.151], ["M9", 209.360, 10.151], ["M9", 209.360, 16.151], ["M9", 209.360, 44.151],
  ["M9", 209.360, 50.151], ["M9", 209.360, 56.151], ["M9", 209.360, 84.151], ["M9", 209.360, 90.151],
  ["M9", 209.360, 96.151], ["M9", 209.360, 124.151], ["M9", 209.360, 130.151], ["M9", 209.360, 136.151],
  ["M9", 209.360, 164.151], ["M9", 209.360, 170.151], ["M9", 209.360, 176.151], ["M9", 209.360, 204.151],
  ["M9", 209.360, 210.151], ["M9", 209.360, 216.151], ["M9", 209.360, 244.151], ["M9", 209.360, 250.151],
  ["M9", 209.360, 256.151], ["M9", 209.360, 284.151], ["M9", 209.360, 290.151], ["M9", 209.360, 296.151],
  ["M9", 249.360, 4.151], ["M9", 249.360, 10.151], ["M9", 249.360, 16.151], ["M9", 249.360, 44.151],
  ["M9", 249.360, 50.151], ["M9", 249.360, 56.151], ["M9", 249.360, 84.151], ["M9", 249.360, 90.151],
  ["M9", 249.360, 96.151], ["M9", 249.360, 124.151], ["M9", 249.360, 130.151], ["M9", 249.360, 136.151],
  ["M9", 249.360, 164.151], ["M9", 249.360, 170.151], ["M9", 249.360, 176.151], ["M9", 249.360, 204.151],
  ["M9", 249.360, 210.151], ["M9", 249.360, 216.151], ["M9", 249.360, 244.151], ["M9", 249.360, 250.151],
  ["M9", 249.360, 256.151], ["M9", 249.360, 284.151], ["M9", 249.360, 290.151], ["M9", 249.360, 296.151],
  ["M9", 289.360, 4.151], ["M9", 289.360, 10.151], ["M9", 289.360, 16.151], ["M9", 289.360, 44.151],
  ["M9", 289.360, 50.151], ["M9", 289.360, 56.151], ["M9", 289.360, 84.151], ["M9", 289.360, 90.151],
  ["M9", 289.360, 96.151], ["M9", 289.360, 124.151], ["M9", 289.360, 130.151], ["M9", 289.360, 136.151],
  ["M9", 289.360, 164.151], ["M9", 289.360, 170.151], ["M9", 289.360, 176.151], ["M9", 289.360, 204.151],
  ["M9", 289.360, 210.151], ["M9", 289.360, 216.151], ["M9", 289.360, 244.151], ["M9", 289.360, 250.151],
  ["M9", 289.360, 256.151], ["M9", 289.360, 284.151], ["M9", 289.360, 290.151], ["M9", 289.360, 296.151],
  ["M9", 329.360, 4.151], ["M9", 329.360, 10.151], ["M9", 329.360, 16.151], ["M9", 329.360, 44.151],
  ["M9", 329.360, 50.151], ["M9", 329.360, 56.151], ["M9", 329.360, 84.151], ["M9", 329.360, 90.151],
  ["M9", 329.360, 96.151], ["M9", 329.360, 124.151], ["M9", 329.360, 130.151], ["M9", 329.360, 136.151],
  ["M9", 329.360, 164.151], ["M9", 329.360, 170.151], ["M9", 329.360, 176.151], ["M9", 329.360, 204.151],
  ["M9", 329.360, 210.151], ["M9", 329.360, 216.151], ["M9", 329.360, 244.151], ["M9", 329.360, 250.151],
  ["M9", 329.360, 256.151], ["M9", 329.360, 284.151], ["M9", 329.360, 290.151], ["M9", 329.360, 296.151],
  ["M9", 369.360, 4.151], ["M9", 369.360, 10.151], ["M9", 369.360, 16.151], ["M9", 369.360, 44.151],
  ["M9", 369.360, 50.151], ["M9", 369.360, 56.151], ["M9", 369.360, 84.151], ["M9", 369.360, 90.151],
  ["M9", 369.360, 96.151], ["M9", 369.360, 124.151], ["M9", 369.360, 130.151], ["M9", 369.360, 136.151],
  ["M9", 369.360, 164.151], ["M9", 369.360, 170.151], ["M9", 369.360, 176.151], ["M9", 369.360, 204.151],
  ["M9", 369.360, 210.151], ["M9", 369.360, 216.151], ["M9", 369.360, 244.151], ["M9", 369.360, 250.151],
  ["M9", 369.360, 256.151], ["M9", 369.360, 284.151], ["M9", 369.360, 290.151], ["M9", 369.360, 296.151],
]
sources.VSS = [
  ["M9", 26.160, 24.151], ["M9", 26.160, 30.151], ["M9", 26.160, 36.151], ["M9", 26.160, 64.151],
  ["M9", 26.160, 70.151], ["M9", 26.160, 76.151], ["M9", 26.160, 104.151], ["M9", 26.160, 110.151],
  ["M9", 26.160, 116.151], ["M9", 26.160, 144.151], ["M9", 26.160, 150.151], ["M9", 26.160, 156.151],
  ["M9", 26.160, 184.151], ["M9", 26.160, 190.151], ["M9", 26.160, 196.151], ["M9", 26.160, 224.151],
  ["M9", 26.160, 230.151], ["M9", 26.160, 236.151], ["M9", 26.160, 264.151], ["M9", 26.160, 270.151],
  ["M9", 26.160, 276.151], ["M9", 26.160, 304.151], ["M9", 26.160, 310.151], ["M9", 26.160, 316.151],
  ["M9", 26.160, 344.151], ["M9", 26.160, 350.151], ["M9", 26.160, 356.151], ["M9", 26.160, 384.151],
  ["M9", 26.160, 390.151], ["M9", 26.160, 396.151], ["M9", 26.160, 424.151], ["M9", 26.160, 430.151],
  ["M9", 26.160, 436.151], ["M9", 26.160, 464.151], ["M9", 26.160, 470.151], ["M9", 26.160, 476.151],
  ["M9", 26.160, 504.151], ["M9", 26.160, 510.151], ["M9", 26.160, 516.151], ["M9", 26.160, 544.151],
  ["M9", 26.160, 550.151], ["M9", 26.160, 556.151], ["M9", 26.160, 584.151], ["M9", 26.160, 590.151],
  ["M9", 26.160, 596.151], ["M9", 26.160, 624.151], ["M9", 26.160, 630.151], ["M9", 26.160, 636.151],
  ["M9", 66.160, 24.151], ["M9", 66.160, 30.151], ["M9", 66.160, 36.151], ["M9", 66.160, 64.151],
  ["M9", 66.160, 70.151], ["M9", 66.160, 76.151], ["M9", 66.160, 104.151], ["M9", 66.160, 110.151],
  ["M9", 66.160, 116.151], ["M9", 66.160, 144.151], ["M9", 66.160, 150.151], ["M9", 66.160, 156.151],
  ["M9", 66.160, 184.151], ["M9", 66.160, 190.151], ["M9", 66.160, 196.151], ["M9", 66.160, 224.151],
  ["M9", 66.160, 230.151], ["M9", 66.160, 236.151], ["M9", 66.160, 264.151], ["M9", 66.160, 270.151],
  ["M9", 66.160, 276.151], ["M9", 66.160, 304.151], ["M9", 66.160, 310.151], ["M9", 66.160, 316.151],
  ["M9", 66.160, 344.151], ["M9", 66.160, 350.151], ["M9", 66.160, 356.151], ["M9", 66.160, 384.151],
  ["M9", 66.160, 390.151], ["M9", 66.160, 396.151], ["M9", 66.160, 424.151], ["M9", 66.160, 430.151],
  ["M9", 66.160, 436.151], ["M9", 66.160, 464.151], ["M9", 66.160, 470.151], ["M9", 66.160, 476.151],
  ["M9", 66.160, 504.151], ["M9", 66.160, 510.151], ["M9", 66.160, 516.151], ["M9", 66.160, 544.151],
  ["M9", 66.160, 550.151], ["M9", 66.160, 556.151], ["M9", 66.160, 584.151], ["M9", 66.160, 590.151],
  ["M9", 66.160, 596.151], ["M9", 66.160, 624.151], ["M9", 66.160, 630.151], ["M9", 66.160, 636.151],
  ["M9", 106.160, 24.151], ["M9", 106.160, 30.151], ["M9", 106.160, 36.151], ["M9", 106.160, 64.151],
  ["M9", 106.160, 70.151], ["M9", 106.160, 76.151], ["M9", 106.160, 104.151], ["M9", 106.160, 110.151],
  ["M9", 106.160, 116.151], ["M9", 106.160, 144.151], ["M9", 106.160, 150.151], ["M9", 106.160, 156.151],
  ["M9", 106.160, 184.151], ["M9", 106.160, 190.151], ["M9", 106.160, 196.151], ["M9", 106.160, 224.151],
  ["M9", 106.160, 230.151], ["M9", 106.160, 236.151], ["M9", 106.160, 264.151], ["M9", 106.160, 270.151],
  ["M9", 106.160, 276.151], ["M9", 106.160, 304.151], ["M9", 106.160, 310.151], ["M9", 106.160, 316.151],
  ["M9", 106.160, 344.151], ["M9", 106.160, 350.151], ["M9", 106.160, 356.151], ["M9", 106.160, 384.151],
  ["M9", 106.160, 390.151], ["M9", 106.160, 396.151], ["M9", 106.160, 424.151], ["M9", 106.160, 430.151],
  ["M9", 106.160, 436.151], ["M9", 106.160, 464.151], ["M9", 106.160, 470.151], ["M9", 106.160, 476.151],
  ["M9", 106.160, 504.151], ["M9", 106.160, 510.151], ["M9", 106.160, 516.151], ["M9", 106.160, 544.151],
  ["M9", 106.160, 550.151], ["M9", 106.160, 556.151], ["M9", 106.160, 584.151], ["M9", 106.160, 590.151],
  ["M9", 106.160, 596.151], ["M9", 106.160, 624.151], ["M9", 106.160, 630.151], ["M9", 106.160, 636.151],
  ["M9", 146.160, 24.151], ["M9", 146.160, 30.151], ["M9", 146.160, 36.151], ["M9", 146.160, 64.151],
  ["M9", 146.160, 70.151], ["M9", 146.160, 76.151], ["M9", 146.160, 104.151], ["M9", 146.160, 110.151],
  ["M9", 146.160, 116.151], ["M9", 146.160, 144.151], ["M9", 146.160, 150.151], ["M9", 146.160, 156.151],
  ["M9", 146.160, 184.151], ["M9", 146.160, 190.151], ["M9", 146.160, 196.151], ["M9", 146.160, 224.151],
  ["M9", 146.160, 230.151], ["M9", 146.160, 236.151], ["M9", 146.160, 264.151], ["M9", 146.160, 270.151],
  ["M9", 146.160, 276.151], ["M9", 146.160, 304.151], ["M9", 146.160, 310.151], ["M9", 146.160, 316.151],
  ["M9", 146.160, 344.151], ["M9", 146.160, 350.151], ["M9", 146.160, 356.151], ["M9", 146.160, 384.151],
  ["M9", 146.160, 390.151], ["M9", 146.160, 396.151], ["M9", 146.160, 424.151], ["M9", 146.160, 430.151],
  ["M9", 146.160, 436.151], ["M9", 146.160, 464.151], ["M9", 146.160, 470.151], ["M9", 146.160, 476.151],
  ["M9", 146.160, 504.151], ["M9", 146.160, 510.151], ["M9", 146.160, 516.151], ["M9", 146.160, 544.151],
  ["M9", 146.160, 550.151], ["M9", 146.160, 556.151], ["M9", 146.160, 584.151], ["M9", 146.160, 590.151],
  ["M9", 146.160, 596.151], ["M9", 146.160, 624.151], ["M9", 146.160, 630.151], ["M9", 146.160, 636.151],
  ["M9", 186.160, 24.151], ["M9", 186.160, 30.151], ["M9", 186.160, 36.151], ["M9", 186.160, 64.151],
  ["M9", 186.160, 70.151], ["M9", 186.160, 76.151], ["M9", 186.160, 104.151], ["M9", 186.160, 110.151],
  ["M9", 186.160, 116.151], ["M9", 186.160, 144.151], ["M9", 186.160, 150.151], ["M9", 186.160, 156.151],
  ["M9", 186.160, 184.151], ["M9", 186.160, 190.151], ["M9", 186.160, 196.151], ["M9", 186.160, 224.151],
  ["M9", 186.160, 230.151], ["M9", 186.160, 236.151], ["M9", 186.160, 264.151], ["M9", 186.160, 270.151],
  ["M9", 186.160, 276.151], ["M9", 186.160, 304.151], ["M9", 186.160, 310.151], ["M9", 186.160, 316.151],
  ["M9", 186.160, 344.151], ["M9", 186.160, 350.151], ["M9", 186.160, 356.151], ["M9", 186.160, 384.151],
  ["M9", 186.160, 390.151], ["M9", 186.160, 396.151], ["M9", 186.160, 424.151], ["M9", 186.160, 430.151],
  ["M9", 186.160, 436.151], ["M9", 186.160, 464.151], ["M9", 186.160, 470.151], ["M9", 186.160, 476.151],
  ["M9", 186.160, 504.151], ["M9", 186.160, 510.151], ["M9", 186.160, 516.151], ["M9", 186.160, 544.151],
  ["M9", 186.160, 550.151], ["M9", 186.160, 556.151], ["M9", 186.160, 584.151], ["M9", 186.160, 590.151],
  ["M9", 186.160, 596.151], ["M9", 186.160, 624.151], ["M9", 186.160, 630.151], ["M9", 186.160, 636.151],
  ["M9", 226.160, 24.151], ["M9", 226.160, 30.151], ["M9", 226.160, 36.151], ["M9", 226.160, 64.151],
  ["M9", 226.160, 70.151], ["M9", 226.160, 76.151], ["M9", 226.160, 104.151], ["M9", 226.160, 110.151],
  ["M9", 226.160, 116.151], ["M9", 226.160, 144.151], ["M9", 226.160, 150.151], ["M9", 226.160, 156.151],
  ["M9", 226.160, 184.151], ["M9", 226.160, 190.151], ["M9", 226.160, 196.151], ["M9", 226.160, 224.151],
  ["M9", 226.160, 230.151], ["M9", 226.160, 236.151], ["M9", 226.160, 264.151], ["M9", 226.160, 270.151],
  ["M9", 226.160, 276.151], ["M9", 226.160, 304.151], ["M9", 226.160, 310.151], ["M9", 226.160, 316.151],
  ["M9", 266.160, 24.151], ["M9", 266.160, 30.151], ["M9", 266.160, 36.151], ["M9", 266.160, 64.151],
  ["M9", 266.160, 70.151], ["M9", 266.160, 76.151], ["M9", 266.160, 104.151], ["M9", 266.160, 110.151],
  ["M9", 266.160, 116.151], ["M9", 266.160, 144.151], ["M9", 266.160, 150.151], ["M9", 266.160, 156.151],
  ["M9", 266.160, 184.151], ["M9", 266.160, 190.151], ["M9", 266.160, 196.151], ["M9", 266.160, 224.151],
  ["M9", 266.160, 230.151], ["M9", 266.160, 236.151], ["M9", 266.160, 264.151], ["M9", 266.160, 270.151],
  ["M9", 266.160, 276.151], ["M9", 266.160, 304.151], ["M9", 266.160, 310.151], ["M9", 266.160, 316.151],
  ["M9", 306.160, 24.151], ["M9", 306.160, 30.151], ["M9", 306.160, 36.151], ["M9", 306.160, 64.151],
  ["M9", 306.160, 70.151], ["M9", 306.160, 76.151], ["M9", 306.160, 104.151], ["M9", 306.160, 110.151],
  ["M9", 306.160, 116.151], ["M9", 306.160, 144.151], ["M9", 306.160, 150.151], ["M9", 306.160, 156.151],
  ["M9", 306.160, 184.151], ["M9", 306.160, 190.151], ["M9", 306.160, 196.151], ["M9", 306.160, 224.151],
  ["M9", 306.160, 230.151], ["M9", 306.160, 236.151], ["M9", 306.160, 264.151], ["M9", 306.160, 270.151],
  ["M9", 306.160, 276.151], ["M9", 306.160, 304.151], ["M9", 306.160, 310.151], ["M9", 306.160, 316.151],
  ["M9", 346.160, 24.151], ["M9", 346.160, 30.151], ["M9", 346.160, 36.151], ["M9", 346.160, 64.151],
  ["M9", 346.160, 70.151], ["M9", 346.160, 76.151], ["M9", 346.160, 104.151], ["M9", 346.160, 110.151],
  ["M9", 346.160, 116.151], ["M9", 346.160, 144.151], ["M9", 346.160, 150.151], ["M9", 346.160, 156.151],
  ["M9", 346.160, 184.151], ["M9", 346.160, 190.151], ["M9", 346.160, 196.151], ["M9", 346.160, 224.151],
  ["M9", 346.160, 230.151], ["M9", 346.160, 236.151], ["M9", 346.160, 264.151], ["M9", 346.160, 270.151],
  ["M9", 346.160, 276.151], ["M9", 346.160, 304.151], ["M9", 346.160, 310.151], ["M9", 346.160, 316.151],
]
# POWER SOURCES END
