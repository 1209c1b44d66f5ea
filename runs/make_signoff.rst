make signoff
============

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
