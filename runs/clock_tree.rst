Clock tree measurement
======================

Runs ``clock-tree-stock`` and ``clock-tree-taps``: ``make -f Makefile -f
scripts/clock_tree.mk clock-tree`` on the routed tile
(``build/banjul_tile/5_2_route.odb`` of 2026-12-24 00:09:53 UTC) with two
routed tops. ``clock-tree-stock`` measured the top of 2026-12-24 01:14:44 UTC,
the stock tree of run ``top-route``. ``clock-tree-taps`` measured the top of
2026-12-24 03:20:29 UTC, rebuilt from the floorplan with an own clock tap for
each group of SRAMs. The first top has since been overwritten. The databases
are make variables (``CLOCK_TREE_TILE_DB``, ``CLOCK_TREE_TOP_DB``), so a
later final database can be named instead.

Method
------

``scripts/clock_tree.tcl`` runs in one router session for each level and
corner (SS and FF), so that no corner's libraries or tile view leak into
another's. Each session reads the database, the level's functional
constraints with the tree marked as built, propagates the clock and extracts
the routed parasitics with the platform's RC rules, as the top's detailed
route stage does. It writes one report a session, and
``scripts/clock_tree.py`` parses and judges all four.

The arrival of a clock pin is the midpoint of its early and late rising-edge
arrival, with the constraints' 5% derates, which is the mean that the port
budgets count from. Insertion delay is that arrival, from the clock port, over
these sets:

=================  ==============================================================
set                members
=================  ==============================================================
registers          the level's own flip-flops and latches
clock gates        clock pin of every integrated clock gate
SRAM clock pins    the 33 macros at the top
tile clock pins    the eight tiles at the top
port registers     registers that take an ``in_*`` or ``out_*`` input port or drive such an output port (in the tile, every port but ``clk`` and the scan ports)
SRAM writers       registers in the fan-in of an SRAM's inputs other than its clock
=================  ==============================================================

Skew is the latest less the earliest register arrival. The clock network
slew is the larger of the rise and fall slew at every pin that the clock
reaches, up to the sinks.

Bounds
------

The specification gives each level's insertion delay and the tile's skew as
measured figures, not as bounds. We therefore take each level's own
settings: ``cts_max_skew``, which the tree builder is held to, an insertion
delay target for each corner and, at the top, a window for the SRAM lead.
The targets and the window are provisional values.

===============================  ===================================  =============================================================================
bound                            value                                source
===============================  ===================================  =============================================================================
register skew, tile              30 ps                                ``cts_max_skew`` in ``flow/settings/tile.tcl``
register skew, top               40 ps                                ``cts_max_skew`` in ``flow/settings/top.tcl``
register mean delay, tile        260 ps at SS, 150 ps at FF           ``cts_insertion_target_ss`` and ``_ff`` in ``flow/settings/tile.tcl``
register mean delay, top         460 ps at SS, 260 ps at FF           ``cts_insertion_target_ss`` and ``_ff`` in ``flow/settings/top.tcl``
SRAM lead, top                   20 to 90 ps                          ``sram_lead_min`` and ``sram_lead_max`` in ``flow/settings/top.tcl``
port registers, top              41.65 ps from their mean             design review, risk R12 (5% of 833 ps)
clock network slew               the SDC's limit                      none is set, so the slew is reported only
===============================  ===================================  =============================================================================

The insertion delay is judged on the register mean, because the skew bound
already holds the spread about it. An SRAM's lead is the mean arrival of its
writers less its own clock arrival, both midpoints as above, so it is the
SRAM offset with the sign turned. The tile has no SRAMs and so no window.
Its reports carry no lead settings, and the summary prints ``no SRAM so no
lead window``.

A miss is printed as ``miss KEY FIGURE``, with the keys
``clock-tree-tile-skew``, ``clock-tree-top-skew``,
``clock-tree-tile-insertion``, ``clock-tree-top-insertion``,
``clock-tree-top-sram-lead``, ``clock-tree-top-port-skew`` and
``clock-tree-tile-clock-slew`` or ``clock-tree-top-clock-slew``. The SRAM
lead miss names the SRAM furthest outside the window. The judge ends with 0
on a pass, 1 on a miss and 2 where it could not judge: a report that is
missing, cut short, holds a line it does not know or an untimed pin, lacks a
section, a header line or the insertion delay target of its corner, comes
from a session that did not end with 0, or has no report for one of the
corners. It also refuses a report with SRAMs and without both lead settings,
one that sets a lead window but lists no SRAM, and a window whose minimum
exceeds its maximum. At the top it also refuses a report without port
registers, an SRAM without writers, or a count of SRAMs other than four a
tile and the store.
Make itself ends with 2 on either failure, so the judge's last line tells
which.

Results
-------

All figures are in ps. Those of the SRAMs rest on their typical-only views
and are estimates. The tile is the same database in both runs.

==================================  =======================  =======================
tile                                SS                       FF
==================================  =======================  =======================
registers                           4,295                    4,295
insertion delay, min / mean / max   189.7 / 202.6 / 214.2    112.2 / 119.6 / 127.9
register skew (bound 30)            24.5                     15.7
early to late spread, derated       60.4                     34.0
clock gates (102), min / max        76.0 / 164.6             45.5 / 100.5
port registers (782), spread        22.1                     14.4
port registers, furthest from mean  +11.2                    +9.2
worst clock slew, network / sink    45.1 / 37.6              28.2 / 22.3
==================================  =======================  =======================

The tile's insertion delay here is the midpoint, so it lies about 5% under
the late figures of 209 to 232 ps that the specification quotes.

==================================  =======================  =======================  =======================  =======================
top                                 stock, SS                stock, FF                taps, SS                 taps, FF
==================================  =======================  =======================  =======================  =======================
registers                           7,871                    7,871                    7,871                    7,871
insertion delay, min / mean / max   511.6 / 521.3 / 533.9    323.2 / 332.2 / 339.5    487.8 / 516.4 / 568.4    289.8 / 317.3 / 347.1
register skew (bound 40)            22.3                     16.3                     **80.6**                 **57.3**
early to late spread, derated       99.0                     63.7                     160.5                    103.3
clock gate (1)                      457.7                    293.5                    424.4                    273.5
SRAM clock pins, min / max          514.8 / 532.2            325.8 / 342.6            392.4 / 513.9            248.1 / 321.6
SRAM clock less writers' mean       -2.3 to +12.2            -7.9 to +7.8             -135.4 to -13.9          -76.0 to -8.2
tile clock pins, min / max          326.1 / 336.2            214.5 / 223.1            290.6 / 306.2            188.2 / 199.1
tile registers less top's mean      +7.4 to +17.5            +1.9 to +10.5            -23.2 to -7.6            -9.5 to +1.4
port registers (278), spread        14.4                     11.1                     10.0                     24.4
port registers, furthest from mean  +9.4 (bound 41.65)       -5.7 (bound 41.65)       -5.9 (bound 41.65)       +16.1 (bound 41.65)
worst clock slew, network / sink    52.3 / 35.8              46.8 / 19.3              94.2 / 66.3              66.4 / 45.6
==================================  =======================  =======================  =======================  =======================

The SRAM offset is each SRAM's clock arrival less the mean arrival of the
registers that write it (265 for a metric macro, 74 for the sample macro
and the store). The tile registers' figure adds the tile's own mean
register delay, from the tile's report at the same corner, to each tile's
clock pin. Run ``clock-tree-stock`` passed. Run ``clock-tree-taps`` misses
the top's skew bound at both corners:

.. code-block:: text

   register skew 80.6 ps against 40 ps (cts_max_skew), 160.5 ps from the earliest early to the latest late arrival with derates
   SRAM clock less the mean of its writers, -135.4 to -13.9 ps over 33 SRAMs
   miss clock-tree-top-skew 80.6 ps at SS, bound 40 ps, also 57.3 ps at FF, bound 40 ps
   clock-tree 1 misses over 4 reports

With the taps the SRAMs are clocked ahead of their writers, as the design
review asks in risk R11, but by 8 to 76 ps at FF and 14 to 135 ps at SS
instead of about 40 ps. The latest registers are those of lanes 3 and 4.
Of the 841 registers after 540 ps at SS, 541 are in lane 4 and 300 in lane
3, most of them the memory interfaces' metric data (505) and read (281)
registers. Tracing one of them, ``g_lane[4].u_down_1.q[7]``, back to the
clock port shows a BUFx4 (``clkbuf_10_3_0_clk``, fed by an INVx1) that
drives both taps of lane 3 beside its own branch. The slew at the next
buffer's input reaches 89.9 ps and at the tap's input 94.2 ps. From the
BUFx4's output to that of the BUFx5 below it (``clkbuf_11_3_0_clk``, one
load) the clock takes 48 ps, and lane 4's tap hangs one level lower. We
traced this register and two others only, so this is the likely cause
rather than a shown one.

Run ``clock-tree-targets``: ``make clock-tree`` on the routed tile of
2026-12-24 09:27:04 UTC and the routed top of 09:32:20 UTC, with the
provisional targets and window of the table above. All four sessions ended
with 0. The skew figures equal those of run ``make-signoff-3``
(runs/make_signoff.rst).

==================================  =======================  =======================  =======================  =======================
figure                              tile, SS                 tile, FF                 top, SS                  top, FF
==================================  =======================  =======================  =======================  =======================
register mean delay (target)        202.6 (260)              119.6 (150)              **591.4** (460)          **367.9** (260)
register skew (bound)               24.5 (30)                15.7 (30)                **67.7** (40)            **41.0** (40)
SRAM lead, min / max                no SRAM                  no SRAM                  -49.2 / 170.4            -27.7 / 93.8
SRAMs under / inside / over window  no SRAM                  no SRAM                  18 / 8 / 7               22 / 10 / 1
==================================  =======================  =======================  =======================  =======================

.. code-block:: text

   miss clock-tree-top-skew 67.7 ps at SS, bound 40 ps, also 41.0 ps at FF, bound 40 ps
   miss clock-tree-top-insertion register mean 591.4 ps at SS, target 460 ps (cts_insertion_target_ss), also register mean 367.9 ps at FF, target 260 ps (cts_insertion_target_ff)
   miss clock-tree-top-sram-lead 170.4 ps at SS (g_lane[2].u_sample_ram.u_macro/clk), 25 SRAMs outside 20 to 90 ps, also -27.7 ps at FF (g_lane[7].u_sample_ram.u_macro/clk), 23 SRAMs outside 20 to 90 ps
   clock-tree 3 misses over 4 reports

The SRAM figures rest on typical-only SRAM views and are estimates.

Seen to fail
------------

``make -f Makefile -f scripts/clock_tree.mk clock-tree-test`` runs the judge
on thirteen cases in ``tests/cases``, each with its session status. A case
passes when the judge ends with the status given and prints exactly the
miss keys given, and for some cases a line of text as well.

=====================================  =======================================================  =================================
case                                   content                                                  result
=====================================  =======================================================  =================================
``clock_tree_pass``                    a top at SS within every bound, its mean delay and two   0
                                       SRAM leads exactly on their bounds
``clock_tree_skew_over``               one port register 85 ps late: skew 95 ps, port 45 ps     1, both keys
``clock_tree_slew_over``               the same top under a clock slew limit of 40 ps           1
``clock_tree_insertion_over``          register mean 520 ps against 519 ps, min 515 ps          1, ``clock-tree-top-insertion``
``clock_tree_sram_lead_under``         the store leads by 8 ps against 36 to 42 ps              1, ``clock-tree-top-sram-lead``
``clock_tree_sram_lead_over``          two metric SRAMs lead by 45 and 97 ps, 97 is named       1, ``clock-tree-top-sram-lead``
``clock_tree_tile_pass``               a tile at FF, mean delay 121 ps against 122 ps, max 124  0, ``no SRAM so no lead window``
``clock_tree_tile_insertion_over``     the same tile against 118 ps                             1, ``clock-tree-tile-insertion``
``clock_tree_truncated``               the good report cut inside the slew section              2
``clock_tree_lead_unset``              the good top without the lead settings                   2
``clock_tree_tile_target_unset``       the good tile without its FF target                      2
``clock_tree_tile_window``             the good tile with a lead window                         2
``clock_tree_window_inverted``         the good top with the window 42 to 36 ps                 2
=====================================  =======================================================  =================================

``clock-tree-limit-test`` runs the routed tile at SS under
``tests/cases/clock_tree_slew_limit.sdc``, which sources the tile's SDC and
limits the clock path to 20 ps. The session saw the limit and the judge
ended with 1 (run ``clock-tree-stock``):

.. code-block:: text

   miss clock-tree-tile-clock-slew 45.1 ps at SS (clkbuf_leaf_1__04362_/A), 4933 pins over the SDC's 20 ps

A top database that does not exist made the judge end with 2 (``top_SS.rpt
is missing``).

What is left open
-----------------

- The top's skew misses its bound with the SRAM taps (``clock-tree-top-skew``,
  80.6 ps at SS).
- The top misses its insertion delay targets and the SRAM lead window (run
  ``clock-tree-targets``). Both are provisional settings, and the
  specification asks for a lead of about 40 ps with no tolerance.
- The tile clock pins are reported, not judged.
- The first top carries the 72 router violations of run ``top-route``. We
  did not read the router's report of the second.
- Sinks on the falling clock edge are not measured. Neither level has any,
  and the judge refuses a report that counts one.
- Arrivals count from time 0, which is the rising edge of the clock as both
  SDCs create it.
- A session reads the database that the variable names at the time it runs.
  The report keeps the file's date, and the judge does not compare it with
  the file as it stands later.

Run tile-lead-1
---------------

Run ``tile-lead-1`` is ``make clock-tree`` with the tile lead judged (the
plan's Clocking section, Budgets), on the layout of release 1.1 at 4
threads. The tile is that of ``make-signoff-7``. The top was rebuilt from
its floorplan at commit ``07ef3a6``, since the build at hand held an older
top. Its ECO stage inserted 56 hold buffers and ended at +17.1 ps of setup
at SS and +9.7 ps of hold at FF, as in ``make-signoff-6``, and the hand-off
models of this top state the same own minimum periods as run
``handoff-check-3`` (runs/handoff.rst). The run judged the window of the
time, 6 to 64 ps at SS, which assumed an output budget of 130 ps. That
budget was withdrawn (it changed the tile's synthesis, and with it the
tile's outline and every pin), so the window at SS is 6 to 36 ps, and this
layout's lead at SS lies outside it.

For each tile the lead is its clock pin's arrival plus the middle of the
earliest and latest tree paths of its view at the pin's slew, less the mean
arrival of the top's registers that drive or take its functional ports
(768 or 769 a tile). All figures are in ps:

======  =====  ======  =====  =====  ======  =====  =====  ======
lane    pin    tree    tile   top    lead    pin    tile   lead
        SS     SS      SS     SS     SS      FF     FF     FF
======  =====  ======  =====  =====  ======  =====  =====  ======
0       407.5  201.1   608.5  552.0  +56.6   283.1  404.1  +33.3
1       407.3  200.9   608.2  551.7  +56.4   283.1  404.1  +33.1
2       394.4  200.5   594.9  537.0  +57.9   273.7  394.4  +34.4
3       394.6  201.0   595.6  540.9  +54.8   273.8  394.8  +33.3
4       394.5  201.0   595.5  537.3  +58.2   273.7  394.7  +34.5
5       385.8  200.8   586.6  539.1  +47.5   265.6  386.6  +29.2
6       386.5  201.0   587.6  530.5  +57.0   266.2  387.2  +33.6
7       388.0  201.2   589.2  535.2  +54.0   267.2  388.4  +32.2
======  =====  ======  =====  =====  ======  =====  =====  ======

.. code-block:: text

   tile registers behind the top's at their ports, 47.5 to 58.2 ps over 8 tiles, window 6 to 64 ps (tree of build/banjul_tile/banjul_tile_ss.lib)
   tile registers behind the top's at their ports, 29.2 to 34.5 ps over 8 tiles, window 7 to 35 ps (tree of build/banjul_tile/banjul_tile_ff.lib)
   clock-tree pass over 4 reports

Every tile lay inside the window of the time at both corners, lane 4 at FF
by 0.5 ps; at SS every tile lies outside today's 6 to 36 ps.
The release records gave 51.7 to 73.4 ps at SS and 27.0 to 44.5 ps at FF
for the same layout (``make-signoff-6``), measured against the mean of all
the top's registers and with the tile's own register mean from its routed
database, not against the registers at the tile's ports and the tree of
its view.

Two scratch router sessions on the same databases gave the figures that
the plan's derivation was checked against. In the top at FF, the earliest
path from a facing register to a tile input took 34.6 ps with derates
(``sample_read_q[56]`` of lane 4 through an INVx1), against the plan's
35.1 ps from the kit, and 66.2 ps at SS against 64.8 ps. Every one of the
3,256 functional tile inputs is driven by an inverter or a buffer. The
earliest hold path through a tile output at FF went from ``out_llr[2]`` of
lane 0 to a spine register with 0.4 ps of wire and +49.7 ps of slack. In
the tile under the former budget, the worst output path at SS
(``sample_wr_data[4]``) kept +544.9 ps.

``make clock-tree-test`` passed all 16 cases, among them
``clock_tree_tile_lead_over``, a lead of 73.4 ps at SS that the judge
refuses:

.. code-block:: text

   miss clock-tree-top-tile-lead 73.4 ps at SS (g_lane[0].u_tile/clk), 1 tiles outside 6 to 64 ps

Not judged: the window bounds the mean of a tile's facing registers, not
each register, whose spread about their own mean was not measured here (the
port registers of the hub lie within 3.9 ps of each other). The tile's
layout under the 130 ps output budget, and the run of the whole flow that
takes it, are left to ``make signoff`` of release 1.2.
