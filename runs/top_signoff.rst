Top sign-off
============

First whole run
---------------

Run ``top-signoff1``: ``signoff run signoff/banjul_det.toml --record`` on the
top of run ``top-ports-2`` (runs/top_clock.rst), with the tile's passing run
of ``tile-signoff2`` under ``build/signoff``. It took 75 minutes, 74 of them
in DRC on 515 windows while other runs shared the machine.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 171 s
         fail unlisted/func: 66 crossings with no [[crossing]] entry: rst_n (asynchronous) to
         u_hub.u_reset_tree.u_reset_sync.u_second (clk), scan_in[63] (asynchronous) to g_lane[7].u_tile.scan_in[7] (clk)
   FAIL  slack        41 of 42 items passed, 374 s
         fail setup/func/SS: -0.001893 ns (at least 0), out_ready to u_hub.u_merger.port_full$_DFFE_PP_/D;
         5 of 25950 endpoints miss, by 0.004419 ns in all
   PASS  clocks       10 of 10 items passed, 847 s
   FAIL  ir           0 of 2 items passed, 1382 s
         fail drop/VDD: 3.5624 % (at most 2), 24.9 mV at g_lane[7].u_tile (292.884, 277.02)
   PASS  lvs          7 of 7 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 4429 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL banjul_det (not signed off): 26 passed; failed: crossings, ir, slack

Causes and fixes:

- Crossings. ``rst_n`` enters only the reset synchronizer, and ``scan_in``
  reaches the tiles' chains, which no register takes with ``scan_en`` at 0.
  Both are now listed under ``[[crossing]]`` with their reasons (the scan
  entry for the functional mode only).
- Setup. The port registers stood 27 ps ahead of the mean arrival of all
  the top's registers, from which the port budgets count, and the derates
  on 640 ps of insertion did the rest. The branch is now aimed at all the
  registers (run ``top-ports-3``, +1.2 ps at the router's extraction, where
  this run's layout read -3.3 ps).
- IR drop. Every tile's supply point read 3.2% to 3.6%, and the top's own
  cells 2.3%. The M8 and M9 straps were 1.6 um every 20 um. At the widest
  wire the kit allows, 2.0 um, with the rails alternating every 4 um, the
  same check on a scratch layout (run ``top-ir``) read 2.39% at the tiles
  and 1.8% at the top's cells. Bumps every 30 um in place of 40 gave only
  2.26%, so the bumps are not what limits the drop, and the array stays at
  40 um. The miss stands in signoff/pending.

DRC passed with the markers of 14 rules that stock blocks break too left
unjudged (284,110). The SRAMs have no layout, so DRC and LVS take them as
their LEF pins, and their power and timing rest on typical-only views:
those figures are estimates.

================================  ==============  ===============
figure                            top-signoff1    top-ir (scratch)
================================  ==============  ===============
setup slack, SS                   -1.9 ps         +14.1 ps (router)
hold slack                        +8.6 ps         +7.3 ps (router)
static drop, VDD                  3.56%           2.39%
power, workload                   424.9 mW        428 mW
standard-cell area                8,969.3 um2     -
================================  ==============  ===============

Whole run of make signoff
-------------------------

Run ``top-signoff2``: the top's whole run inside ``make signoff``, from a
clean clone of commit ``208f18f`` (layout rebuilt from synthesis; the tile's
whole run had passed first in the same build). It took 73 minutes, 72 of
them in DRC.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 218 s
   PASS  slack        42 of 42 items passed, 528 s
   PASS  clocks       10 of 10 items passed, 970 s
         fail drop/VDD: 2.3897 % (at most 2), 16.7 mV at g_lane[2].u_tile (98.916, 385.02) [open: ...]
         fail drop/VSS: 2.2784 % (at most 2), 15.9 mV at g_lane[6].u_tile (292.692, 169.02) [open: ...]
   PASS  lvs          7 of 7 items passed, 1625 s
   PASS  routing      6 of 6 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 4354 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
         fail cell_area_um2: 9483.5, recorded as 8969.3 (within 179)
   SIGNOFF FAIL banjul_det (not signed off): 28 passed; failed: record; open: ir

The crossings and the setup miss of the first run are closed. The IR drop
is the one open item of the design. The ``record`` check failed because the
standard-cell area grew 5.7% from the first run's layout (more hold buffers
with the new clock branches, and the denser mesh's rows); the figures of
this layout were then recorded with ``--record`` on the placement, routing,
power and slack checks (runs/signoff.csv).

================================  ==============  ==============
figure                            top-signoff1    top-signoff2
================================  ==============  ==============
verdict                           FAIL (3)        FAIL (record),
                                                  IR open
setup slack, SS                   -1.9 ps         +6.3 ps
hold slack                        +8.6 ps         +6.7 ps
static drop, VDD / VSS            3.56% / 3.49%   2.39% / 2.28%
power, workload                   424.9 mW        427.6 mW
standard-cell area                8,969.3 um2     9,483.5 um2
wire length                       1,539,520 um    1,545,900 um
DRC markers judged                0               0
================================  ==============  ==============

Not checked: antennas (ASAP7 has no antenna rules), the SRAMs' insides (no
layout in the kit), and DRC outside the 515 of 2,574 windows that the
command draws at this size.

Drop on the new grid
--------------------

Run ``top-ir-m7``, in scratch after ``make signoff``: the same layout flow
with the M7 straps every 5.4 um in place of 10.8 routed with no violation
(setup +17.5 ps, hold +8.6 ps at the router's extraction) and read 2.08% on
VDD in the IR check alone. Of the changes tried, the M7 straps between the
M8 mesh and the tiles' M5 pins moved the drop most. With the bumps every
30 um as well, the IR check alone passed on the same scratch layout: 1.96%
on VDD and 1.80% on VSS. Commit ``63b995f`` took both into the grid and the
feed points.

Run ``top-signoff3``, the top's whole run in ``make-signoff-2``
(runs/make_signoff.rst), 35 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 216 s
   PASS  clocks       10 of 10 items passed, 452 s
   FAIL  ir           2 of 3 items passed, 835 s
         fail pending/*: nothing fails under the pending row banjul_det:ir: remove the row
   PASS  lvs          7 of 7 items passed, 884 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL banjul_det (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The drop passed, and the stale pending row was then removed. Run
``top-signoff4``, the top's whole run in ``make-signoff-3`` on the same
layout, 39 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD: 1.9583 % (at most 2), 13.7 mV at g_lane[5].u_tile (292.884, 61.02)
         drop/VSS: 1.7984 % (at most 2), 12.6 mV at g_lane[6].u_tile (292.692, 169.02)
   PASS  slack        42 of 42 items passed
         setup/func/SS: 0.018424 ns (at least 0), out_ready to u_hub.u_merger.port_full$_DFFE_PP_/D
   PASS  clocks       10 of 10 items passed
         port skew 0.036577 ns (at most 0.04165), u_hub.u_merger.skid_full$_DFF_P_/CLK; clock slew 26.883 ps (at most 60)
   SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================  ==============  ==============
figure                            top-signoff2    top-signoff4
================================  ==============  ==============
verdict                           FAIL (record),  PASS
                                  IR open
setup slack, SS                   +6.3 ps         +18.4 ps
hold slack, FF                    +6.7 ps         +8.4 ps
static drop, VDD / VSS            2.39% / 2.28%   1.96% / 1.80%
power, workload                   427.6 mW        426.5 mW
standard-cell area                9,483.5 um2     9,489.3 um2
wire length                       1,545,900 um    1,542,401 um
DRC markers judged                0               0
================================  ==============  ==============

The drop passes with 0.04 points to spare on VDD, and it rests on an
assumed bump array (each rail every 30 um, three feed points on each strap
under a 16 um pad) and on the SRAMs' power as the specification states it,
so it is an estimate. The same things as before went unchecked: antennas,
the SRAMs' insides, and DRC outside the windows that the command draws.
