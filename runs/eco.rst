ECO stage on the routed levels
==============================

Runs ``eco-tile-1`` and ``eco-top-1``: ``make eco-tile`` and ``make eco-top``
with THREADS=4, on the routed databases of main at commit ``e67f30c``. Each
level now has a stage after detailed routing (``flow/tile_eco.tcl`` and
``flow/top_eco.tcl``, both sourcing ``flow/eco_round.tcl``) that reads
``5_2_route.odb`` and writes ``5_3_eco.odb``, ``5_3_eco.def`` and
``reports/5_3_eco.txt``. The final
stages, the tile's abstract, the flow gate, the clock tree check and the
netlist checks read ``5_3_eco`` in place of ``5_2_route``.

The stage
---------

The round extracts the routed database with the kit's rules and measures it
at SS and FF together: worst setup and hold slack at each corner, slew,
capacitance and fanout violations, and the router's DRC markers. It repairs
only what misses:

============================  =======================================================
check                         miss and repair
============================  =======================================================
setup slack                   under 0 at either corner: ``repair_timing -setup``
hold slack                    under the clock tree's margin (8 ps): ``repair_timing -hold``
slew, capacitance, fanout     any violation: ``repair_design``
router DRC                    any marker: the detailed route runs again
============================  =======================================================

Where nothing misses, the database is written back as it was read. Where
something does, fillers come out, the nets are routed globally again (the
database holds no guides), an incremental route is opened, and the repairs
run without moving existing cells. Every cell that kept its master is locked
around ``detailed_placement``, so only new and resized cells are legalized.
The wires of every net with a new, moved or resized cell on it, or whose pins
changed, are destroyed. The incremental route is then closed, fill and
decaps go back in ahead of the router, as in the detail-route stage, and
``detailed_route`` wires the nets again. The round extracts and measures once
more.

The stage fails if it cannot read its input, and if any slack ends worse
than it started (at the report's 0.1 ps) or any count of violations or
markers rises. It then writes no database, and make removes whatever the
stage left.

The router's DRC is read as the router counts it (``drt::check_drc
-fixed_pairs off``). The default reading also judges fixed shapes against
each other, and on the top's routed layout it finds 40 M8 spacing markers
between the VSS mesh and an obstruction near x = 193.4 um, which the router
does not count. These were not traced further. They are left to sign-off's
DRC, which was not run on these layouts here.

Tile
----

The tile's settings name ``5_3_eco`` as the abstract's source, so make ran
the tile's stages again from the floorplan. Every database from
``2_floorplan.odb`` to ``5_2_route.odb`` came out byte for byte as copied
from the main build.

The routed tile met setup (+15.4 ps) and had no limit violation or DRC
marker, but 11 ends were under the 8 ps hold margin at FF, the worst at
+6.97 ps:

.. code-block:: text

   eco: misses hold
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   6.968 |   0.000 | u_acquisition_feed.next_word\[55\]$_DFF_P_/SI
       final |       0 |      12 |            0 |    +0.0% |   8.314 |   0.000 | u_reorder.g_entry\[48\].value\[2\]$_DFF_P_/SI

The round added 12 hold buffers, moved no existing cell (total
displacement 0.0 um) and routed 24 nets again. The detailed route ended with
no violation.

Top
---

The tile's views are now written from its ECO database, so they changed
(``banjul_tile_ss.lib`` and ``banjul_tile_ff.lib``, the LEF did not) and
make laid the top out again from its floorplan. The new routed top differs
from the copied one: 73,114 cells against 79,023, setup +26.4 ps against
+17.5 ps and worst FF hold +3.5 ps against +8.6 ps. Three ends were under
the hold margin, the worst ``g_lane[1].u_down_1.q[49]``. The round added 3
hold buffers, resized 4 cells and routed 12 nets again.

Results
-------

Slack is in ps, with the router's extraction.

=========================  ==========  ==========  ==========  ==========
figure                     tile in     tile out    top in      top out
=========================  ==========  ==========  ==========  ==========
setup slack at SS          +15.4       +15.4       +26.4       +26.4
hold slack at SS           +23.1       +23.4       +22.9       +23.7
setup slack at FF          +351.9      +351.9      +191.3      +191.3
hold slack at FF           +7.0        +8.3        +3.5        +8.6
slew, cap, fanout misses   0           0           0           0
router DRC markers         0           0           0           0
cells inserted             -           12          -           3
cells resized              -           0           -           4
nets routed again          -           24          -           12
standard-cell area (um2)   6,141.1     6,142.0     9,067.3     9,067.4
=========================  ==========  ==========  ==========  ==========

A fresh run of the router on each ``5_3_eco.odb`` gave the same slack to
0.01 ps.
Both databases pass the flow gate (``make gate``), and both final netlists
pass equivalence (``make equiv-tile-final equiv-top-final``, exit 0 after
37 s and 5 s).

``signoff run signoff/banjul_tile.toml --only slack,electrical,clocks,routing``
on the tile's ``final.def`` written from the ECO database passes all four:

.. code-block:: text

   figures: wire_length_um=1.9527e+05 period_ns=0.833 setup_slack_ns=0.020573 hold_slack_ns=0.007607

Sign-off's hold rose from +7.0 ps (run ``tile-layout``) to +7.6 ps, and its
setup stayed at +20.6 ps. The same on the top's ``final.def``, with
``--only slack,electrical,routing``, passes all three in 10.5 minutes:

.. code-block:: text

   figures: wire_length_um=1.5557e+06 period_ns=0.833 setup_slack_ns=0.030695 hold_slack_ns=0.008016

The top's sign-off slack (+30.7 ps setup, +8.0 ps hold) is an estimate on
paths through the SRAMs, whose views are typical only, and times the tile
by its views.

Time
----

Wall time of the stage at 4 threads, from make and from runs by hand:

===================================  ============  ============
case                                 tile          top
===================================  ============  ============
nothing misses                       4.8 s         16 s
repair, first and second make run    8 s, 12 s     35 s, 57 s
===================================  ============  ============

Half of the top's time in a repair goes to the DRC check and the
extraction, which run twice then and once where nothing misses. The second
make runs were made by removing the ECO stamps. They gave the same reports
and DEF files, and the tile the same database, but the top's
``5_3_eco.odb`` differed in its bytes from the first run's, so make ran
``final-top`` again. A third run, after the round's comments were tidied
with its commands unchanged, matched the second. The second top run was
slower because the machine was busier.

Scratch runs
------------

These ran the stage scripts by hand under ``build/scratch/``, except
``eco-tile-pad``, which wrote into ``build/banjul_tile/`` and whose output
was removed before the make runs.

- ``eco-top-main``: ``flow/top_eco.tcl`` on the copied routed top of the
  main build, laid out on the tile's views from ``5_2_route``. Nothing missed
  (setup +17.5 ps, FF hold +8.6 ps, no limit violation, no DRC marker), and
  the ``5_3_eco.def`` written was byte for byte the input's DEF. 16 s.
- ``eco-top-hold9``: the same input with ``ECO_HOLD_MARGIN=9``, a hand-run
  override that make clears. Six ends were under 9 ps. The round added 6
  buffers and routed 12 nets again, and FF hold went from +8.6 to +9.1 ps
  with setup unchanged and no DRC marker. 31 s.
- ``eco-tile-pad``: the first form of the round, with hold repair left to
  its default. For the same 11 ends it added 485 buffers and resized 82
  cells (+0.6% of cell area) and took FF hold to +10.4 ps. The repair pads
  ends just over the margin as well, so the round now passes
  ``-hold_missed_only``.
- ``eco-tile-setup``: a case with a BUFx2 ahead of the tile's worst setup
  end (``u_acquisition_bmu.error_1[21]``), placed and routed by a scratch
  script, so that setup missed by 8.2 ps. The round resized 3 cells for setup
  (+1.3 ps after) and added the same 12 hold buffers.
- ``eco-tile-worse``: a scratch copy of the round that inserts the same
  BUFx2 after its repairs. The stage failed as it must, with exit 1 and no
  database:

  .. code-block:: text

     Error: tile_eco.tcl, 15 eco: the round left setup slack 15.4 -> -8.2 ps

- Inputs that cannot be read: a folder without ``5_2_route.odb`` (ORD-0007)
  and one holding a copy cut at 5 MB (ORD-0054) both end the stage with
  exit 1.

Not checked
-----------

- The limit repair (``repair_design``) and the DRC-only route never ran,
  since no layout here had a limit violation or a router marker.
- The sign-off command's closing notes (section ECOs) report DRT-1231 (a
  pin without an access point) from ECO routes on other blocks. It was not
  met here, and the round has no retry for it.
- The same notes place fill after the ECO route. The round fills ahead of
  it, as the detail-route stage does. Fill after the route was not tried.
- Sign-off ran only the subsets above. DRC, LVS, antenna, IR drop and the
  rest were not run on either ECO layout.
- ``make ci`` was not run whole. The stages, ``make gate``, ``make clock-tree``
  and the two equivalence jobs were. The clock tree check still reports the
  top's known skew miss (65.0 ps at SS, bound 40 ps).
