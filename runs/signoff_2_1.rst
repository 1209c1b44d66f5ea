Sign-off report excerpts of release 2.1
=======================================

Excerpts of the four whole sign-off runs of ``make-signoff-19`` (``make
signoff SIGNOFF_FLAGS=--release`` in a clean clone at commit ``e914461``,
beside the locked files), copied from each step's log under
``build/signoff_steps``: the command, the lines of the main checks, the
figures and the verdict. Each run's full report is its report.json, which
is not committed.

banjul_tile, 1200 MHz
---------------------

::

    flock build/signoff.lock signoff run signoff/banjul_tile.toml --release
    signoff 1.6d: banjul_tile (block, asap7); logs in build/signoff/banjul_tile
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  equiv        5 of 5 items passed, 95 s
    PASS  slack        30 of 30 items passed, 120 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  routing      5 of 5 items passed, 255 s
    PASS  drc          3 of 3 items passed, 340 s
    PASS  power        3 of 3 items passed, 366 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  clocks       10 of 10 items passed, 379 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=3875 synth_cells=38689 die_area_um2=9223.5 core_area_um2=8813.3
      cell_area_um2=6096.9 wire_length_um=2.1132e+05 power_mw=26.114 period_ns=0.833
      setup_slack_ns=0.09469 hold_slack_ns=0.007532 timed_endpoints=18200 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

banjul_tile_1300, 1300 MHz
--------------------------

::

    flock build/signoff.lock signoff run signoff/banjul_tile_1300.toml --release
    signoff 1.6d: banjul_tile_1300 (block, asap7); logs in build/signoff/banjul_tile_1300
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  equiv        5 of 5 items passed, 101 s
    PASS  slack        30 of 30 items passed, 118 s
    PASS  routing      5 of 5 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 239 s
    PASS  power        3 of 3 items passed, 290 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  clocks       10 of 10 items passed, 345 s
    PASS  drc          3 of 3 items passed, 346 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=3875 synth_cells=38689 die_area_um2=9223.5 core_area_um2=8813.3
      cell_area_um2=6096.9 wire_length_um=2.1132e+05 power_mw=28.273 period_ns=0.769
      setup_slack_ns=0.03069 hold_slack_ns=0.007532 timed_endpoints=18200 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS banjul_tile_1300: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

banjul_det, 1200 MHz
--------------------

::

    flock build/signoff.lock signoff run signoff/banjul_det.toml --release
    signoff 1.6d: banjul_det (block, asap7); logs in build/signoff/banjul_det
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  power        3 of 3 items passed, 359 s
    PASS  clocks       10 of 10 items passed, 364 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 764 s
    PASS  lvs          7 of 7 items passed, 777 s
    PASS  routing      6 of 6 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_gbps=9.6 bench_latency_cycles=275 bench_cycles=4513
      synth_cells=25135 die_area_um2=2.5306e+05 core_area_um2=2.4858e+05
      cell_area_um2=6143.1 wire_length_um=1.0707e+06 power_mw=422.27 period_ns=0.833
      setup_slack_ns=0.084177 hold_slack_ns=0.006372 timed_endpoints=52164 exceptions=8
      excepted_endpoints=152 max_delays_ns=10.833
    SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

banjul_det_1300, 1300 MHz
-------------------------

::

    flock build/signoff.lock signoff run signoff/banjul_det_1300.toml --release
    signoff 1.6d: banjul_det_1300 (block, asap7); logs in build/signoff/banjul_det_1300
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  power        3 of 3 items passed, 348 s
    PASS  clocks       10 of 10 items passed, 369 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 743 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  routing      6 of 6 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_throughput_gbps=9.6 bench_latency_cycles=275 bench_cycles=4513
      synth_cells=25135 die_area_um2=2.5306e+05 core_area_um2=2.4858e+05
      cell_area_um2=6143.1 wire_length_um=1.0707e+06 power_mw=457.07 period_ns=0.769
      setup_slack_ns=0.020177 hold_slack_ns=0.006372 timed_endpoints=52164 exceptions=8
      excepted_endpoints=152 max_delays_ns=10.769 grade_throughput_gbps=10.403
    SIGNOFF PASS banjul_det_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
