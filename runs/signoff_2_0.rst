Sign-off report excerpts of release 2.0
=======================================

Excerpts of the four whole sign-off runs of ``make-signoff-18`` (``make
signoff SIGNOFF_FLAGS=--release`` at commit ``ceb72e2``, in the clone and
build of ``make-signoff-17``), copied from each step's log under
``build/signoff_steps``: the command, the lines of the main checks, the
figures and the verdict. Each run's full report is its report.json, which
is not committed.

banjul_tile, 1200 MHz
---------------------

::

    flock build/signoff.lock signoff run signoff/banjul_tile.toml --release
    signoff 1.6d: banjul_tile (block, asap7); logs in build/signoff/banjul_tile
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 53 s
    PASS  equiv        5 of 5 items passed, 95 s
    PASS  slack        30 of 30 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  power        3 of 3 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 276 s
    PASS  clocks       10 of 10 items passed, 310 s
    PASS  ir           2 of 2 items passed, 322 s
    PASS  drc          3 of 3 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 359 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=3874 synth_cells=38689 die_area_um2=9223.5 core_area_um2=8813.3
      cell_area_um2=6096.9 wire_length_um=2.1132e+05 power_mw=26.113 period_ns=0.833
      setup_slack_ns=0.09469 hold_slack_ns=0.007532 timed_endpoints=18200 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

banjul_tile_1300, 1300 MHz
--------------------------

::

    flock build/signoff.lock signoff run signoff/banjul_tile_1300.toml --release
    signoff 1.6d: banjul_tile_1300 (block, asap7); logs in build/signoff/banjul_tile_1300
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  equiv        5 of 5 items passed, 94 s
    PASS  slack        30 of 30 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  power        3 of 3 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  ir           2 of 2 items passed, 316 s
    PASS  drc          3 of 3 items passed, 317 s
    PASS  clocks       10 of 10 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=3874 synth_cells=38689 die_area_um2=9223.5 core_area_um2=8813.3
      cell_area_um2=6096.9 wire_length_um=2.1132e+05 power_mw=28.272 period_ns=0.769
      setup_slack_ns=0.03069 hold_slack_ns=0.007532 timed_endpoints=18200 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS banjul_tile_1300: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

banjul_det, 1200 MHz
--------------------

::

    flock build/signoff.lock signoff run signoff/banjul_det.toml --release
    signoff 1.6d: banjul_det (block, asap7); logs in build/signoff/banjul_det
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  bench        15 of 15 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  rtl          6 of 6 items passed, 99 s
    PASS  slack        42 of 42 items passed, 150 s
    PASS  power        3 of 3 items passed, 320 s
    PASS  clocks       10 of 10 items passed, 333 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  lvs          7 of 7 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1575 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_gbps=9.6 bench_latency_cycles=275 bench_cycles=4513
      synth_cells=25129 die_area_um2=2.5306e+05 core_area_um2=2.4858e+05 cell_area_um2=6161.1
      wire_length_um=1.0646e+06 power_mw=422.67 period_ns=0.833 setup_slack_ns=0.094912
      hold_slack_ns=0.00491 timed_endpoints=52156 exceptions=8 excepted_endpoints=152
      max_delays_ns=10.833
    SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

banjul_det_1300, 1300 MHz
-------------------------

::

    flock build/signoff.lock signoff run signoff/banjul_det_1300.toml --release
    signoff 1.6d: banjul_det_1300 (block, asap7); logs in build/signoff/banjul_det_1300
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  bench        15 of 15 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  rtl          6 of 6 items passed, 125 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  power        3 of 3 items passed, 316 s
    PASS  clocks       10 of 10 items passed, 324 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  lvs          7 of 7 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_throughput_gbps=9.6 bench_latency_cycles=275 bench_cycles=4513
      synth_cells=25129 die_area_um2=2.5306e+05 core_area_um2=2.4858e+05 cell_area_um2=6161.1
      wire_length_um=1.0646e+06 power_mw=457.51 period_ns=0.769 setup_slack_ns=0.030912
      hold_slack_ns=0.00491 timed_endpoints=52156 exceptions=8 excepted_endpoints=152
      max_delays_ns=10.769 grade_throughput_gbps=10.403
    SIGNOFF PASS banjul_det_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults

