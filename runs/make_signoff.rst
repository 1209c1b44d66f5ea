make signoff
============

First run
---------

Run ``make-signoff``: ``make signoff`` in a clean clone of commit
``208f18f`` with an empty ``build/``, at 4 threads. It rebuilt both levels
from synthesis to GDS and ran every step, in 110 minutes, while the CI trial
of the same commit shared the machine for its first 42.

.. code-block:: text

   PASS tile-layout         176 s
   PASS signoff-tile        865 s  SIGNOFF PASS banjul_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, goals, faults
   PASS top-layout          354 s
   FAIL signoff-top        4366 s  SIGNOFF FAIL banjul_det (not signed off): 28 passed; failed: record; open: ir;
                                   not applicable: frozen, antenna, rebuilt, faults
   PASS checks              615 s
   PASS flat-timing          71 s
   FAIL clock-tree           40 s
   PASS handoff              85 s
   signoff: 6 passed, 2 failed

The top's whole run is run ``top-signoff2`` (runs/top_signoff.rst), the
flat timing run ``flat-timing-2`` (runs/flat_timing.rst). The two misses:

- ``signoff-top``: the static IR drop (2.39% on VDD, 2.28% on VSS against
  2.0%), listed in signoff/pending, and the ``record`` check, whose recorded
  cell area came from the first run's layout (8,969.3 against 9,483.5 um2).
  The figures of this layout were recorded afterwards from the same build
  with ``--record`` on the placement, routing, power and slack checks.
- ``clock-tree``: the top's register skew, 71.8 ps at SS against 40 ps,
  listed in signoff/pending. Every other figure of the check passed, the
  port registers among them (spread 18.2 ps at SS, 19.5 ps at FF).

The project's checks passed on the final netlists: a shift through all 8
chains of the tile and all 72 of the top, the three scan faults refused,
the four-state reset simulations of both levels, RTL and synthesized, with
their three faults refused, and the SLVT share of 10.78% over 437,196 cells.
The hand-off wrote all eight views.

Runs on the new power grid
--------------------------

Run ``make-signoff-2``: ``make signoff`` in a clean clone of commit
``63b995f``, which took the M7 straps to every 5.4 um and the assumed bumps
to every 30 um, at 4 threads, in 52 minutes while scratch layout runs
shared the machine.

.. code-block:: text

   PASS tile-layout          80 s
   PASS signoff-tile        408 s  SIGNOFF PASS banjul_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, goals, faults
   PASS top-layout          172 s
   FAIL signoff-top        2079 s  SIGNOFF FAIL banjul_det (not signed off): 29 passed; failed: ir; not applicable:
                                   frozen, antenna, rebuilt, faults
   PASS checks              268 s
   PASS flat-timing          28 s
   FAIL clock-tree           15 s
   PASS handoff              33 s

The top's drop passed on both rails (1.96% and 1.80%), and the ``ir`` check
failed only on its pending row, which had nothing left to cover (``nothing
fails under the pending row banjul_det:ir: remove the row``). Commit
``76a0594`` removed the row and changed nothing else that the layout reads.

Run ``make-signoff-3``: ``make signoff`` in a clean clone of commit
``76a0594``, in 55 minutes.

.. code-block:: text

   PASS tile-layout          80 s
   PASS signoff-tile        402 s  SIGNOFF PASS banjul_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, goals, faults
   PASS top-layout          182 s
   PASS signoff-top        2318 s  SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS checks              239 s
   PASS flat-timing          27 s
   FAIL clock-tree           20 s
   PASS handoff              45 s
   signoff: 7 passed, 1 failed

Both levels passed their whole runs (run ``top-signoff4`` in
runs/top_signoff.rst). The one miss is the project's clock tree check:
the top's register skew is 67.7 ps at SS and 41.0 ps at FF against 40 ps
(runs/top_clock.rst), listed in signoff/pending. The other checks passed on
the final netlists: a shift through all 8 chains of the tile and all 72 of
the top, the four-state reset simulations of both levels, and an SLVT share
of 10.69% over 440,983 cells. The flat timing (run ``flat-timing-3``) read
+18.53 ps of setup at SS and +7.03 ps of hold at FF, and the hand-off wrote
all eight views.

A trial of ``.ci/run`` from a clean clone of commit ``76a0594``, with an
empty HOME, ran beside ``make-signoff-3`` and passed all 25 steps (``ci: 25
passed, 0 failed``).
