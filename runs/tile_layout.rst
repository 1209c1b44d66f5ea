Tile layout: floorplan to detailed route
========================================

Run ``tile-layout``: ``make floorplan-tile place-tile cts-tile route-tile
detail-route-tile final-tile abstract-tile`` on the tile netlist in
``build/banjul_tile/synth.v`` (38,865 cells, 4,295 registers, 5,151.0 um2 of
cells, 12.45% SLVT).

Floorplan
---------

The core is sized on the scan netlist. Each of the 4,295 DFFHQNx1 flops
becomes an SDFHx1, 0.0729 um2 larger, so the cells take
5,151.0 + 4,295 x 0.0729 = 5,464.1 um2. At the starting utilization of 62%
the core needs 8,813 um2. A square of that area is 93.88 um on a side,
which rounds to 348 rows of 0.27 um and 1,737 sites of 0.054 um.

=========================  ==========================================
item                       value
=========================  ==========================================
core                       93.798 x 93.960 um (aspect 0.998)
die                        95.958 x 96.120 um (1.08 um margin)
utilization at floorplan   62.0% of the core, without taps
taps                       525 tapcells every 24 um, 696 endcaps
grid                       M1 and M2 rails, M5 straps 0.12 um wide at 5.4 um, pins on M5
pins                       alpha west, sample east, spine, reset and scan south on M4 and M5
clock pin                  middle of the south edge, on M5
=========================  ==========================================

Each scan pair stands under its eighth of the core. After a first placement
on wire length alone, the flops are cut into eight strips of 536 or 537 by
location, and each chain climbs its strip and comes back down, from
``scan_in[i]`` to ``scan_out[i]``. The scan enable drives two loads directly
and reaches the rest through a buffer tree that repair built.

Timing
------

All figures are at SS with the functional constraints (5% derates, 25 ps
setup and 8 ps hold uncertainty). Placement is timed with ideal clocks; the
clock tree and route stages time propagated clocks at SS and FF together,
and hold is repaired at both with 8 ps in hand. The routed stage is
extracted with the kit's rules.

=========================  ==========  ==========  ============  ==========
stage                      placement   tree        global route  routed
=========================  ==========  ==========  ============  ==========
worst setup slack          +29.3 ps    +15.6 ps    +10.9 ps      +15.4 ps
total negative slack       0           0           0             0
worst hold slack           (ideal)     +8.0 ps     +8.0 ps       +7.0 ps
utilization, taps in       66%         69%         70%           70%
SLVT share                 13.6%       12.6%       13.0%         13.0%
=========================  ==========  ==========  ============  ==========

The tree has 209 to 232 ps of latency at SS, 22.5 ps of skew and 32.6 ps of
slew at the slowest register pin. Hold repair added 2,179 buffers at the
tree stage and 398 at global route. The SLVT share rose from the netlist's
12.45% by the port buffers, which repair takes from either flavour.

The worst ends of the routed tile, with their time split by
``report_failing_paths``:

===============================  ==========================  ======  =====  =======  =====
end register                     start                       slack   logic  buffers  wire
===============================  ==========================  ======  =====  =======  =====
u_acquisition_bmu.error_1        u_acquisition_feed.bank     +15.4   557.7  94.6     28.4
u_combiner.group_1[1]            alpha_read                  +16.0   605.7  49.6     32.1
u_forward_bmu.error_1            u_forward_feed.bank         +16.1   532.0  119.0    28.3
u_backward_bmu.error_1           u_backward_feed.bank        +18.6   570.1  67.8     33.0
u_combiner.group_1[0]            backward_load               +20.2   640.6  28.7     36.8
u_acquisition_bmu.distance_2     u_acquisition_bmu.error_1   +33.3   617.1  0        45.7
===============================  ==========================  ======  =====  =======  =====

Times are in ps. Every one of them is logic: the combiner's first stage
(rebase and branch sums) and the BMU's first stage (bank select into the
predictor products) each hold 530 to 640 ps of cells.

The recursion loops, each array's metric registers back to themselves, in
the routed tile:

====================  ======  ==========  =========
array                 slack   cell delay  wire delay
====================  ======  ==========  =========
u_forward_acs         +111.4  668.8       3.6
u_acquisition_acs     +93.0   678.7       3.7
u_backward_acs        +85.0   684.7       6.0
====================  ======  ==========  =========

Cell delay counts clock-to-output and every gate, wire delay the wire to each
input pin, both in ps. The permutation stays compact: 6 ps or less of any
loop is wire.

Port buffers
------------

The first routed tile passed sign-off's slack but failed its electrical
check, since nine ports met logic with no buffer between:

.. code-block:: text

   fail port_buffers: 9 ports meet logic with no buffer or pad between:
        in_advance, in_param_valid, scan_out[0], scan_out[2], scan_out[3] and 4 more

The stitched scan outputs came straight from their last flop, and repair had
taken the synthesized buffers off two high-fanout inputs. ``buffer_ports``
now runs right after the chains are stitched, at both levels. With the new
placement that came with it, the routed tile's worst setup slack went from
+12.2 to +15.4 ps and its worst hold slack from +6.7 to +7.0 ps, and the
electrical check passes.

Congestion and routing
----------------------

Global route on M2 to M5 with a 0.25 capacity reduction left two gcell edges
two tracks over their adjusted capacity. The routability check found the
tightest place at 103% of what detailed routing fills with ease, and no part
of the die over 100%. Detailed routing, with fill and decaps placed first,
ended with no violations.

Sign-off checks
---------------

``signoff run signoff/banjul_tile.toml --only slack,electrical,clocks,routing``
on this run's ``final.def`` and ``final.gds``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       10 of 10 items passed
   figures: wire_length_um=1.9524e+05 period_ns=0.833 setup_slack_ns=0.020573 hold_slack_ns=0.007035

``--only placement,grid,macros,antenna`` on the same files passes placement
(4 of 4) and grid (7 of 7); macros and antenna have nothing to judge here.
``--only drc,lvs`` passes both: the deck ran on 36 of the die's 100 windows,
and LVS traced the GDS's metal to the cells' pins (the kit has no LVS deck).
``--only power,ir`` passes both: the workload gives 25.1 mW, and the static
drop is 0.32% (2.23 mV), with the tile fed over its M5 supply pins, against
the tile's share of 1.0%.
``signoff --early`` on the placement passes the tap rule. Its sdc check fails
because the tile's configuration has no ``[[timing.port]]`` entries for the
tile's own port budgets; that is not a layout matter.

What is left open
-----------------

- No whole sign-off run yet: the checks above were run in groups on the
  same files, the rest (bench, equivalence, corners, levels and others) were
  not, and DRC saw 36 of 100 windows.
- 2,179 hold buffers at the tree stage are a lot for 4,295 flops. In an
  earlier run of the same netlist (before the port buffers), 1,077 of the
  2,350 hold buffers drove a scan input (SI) directly, 414 a data input (D)
  and 859 another hold buffer, so the short scan hops from QN to SI take most
  of them. Stitching with a hop of some minimum length would save area.
- ``make check-floorplan-tile`` passes on this run's placement and on its
  routed DEF (0 misses).
