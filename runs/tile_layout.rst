Tile layout: floorplan to global route
======================================

Run ``tile-layout``: ``make floorplan-tile place-tile cts-tile route-tile
abstract-tile`` on the tile netlist in ``build/banjul_tile/synth.v``
(38,865 cells, 4,295 registers, 5,151.0 um2 of cells, 12.45% SLVT).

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
clock tree and global route stages time propagated clocks at SS and FF
together, and hold is repaired at both with 8 ps in hand.

=========================  ==========  ==========  ============
stage                      placement   tree        global route
=========================  ==========  ==========  ============
worst setup slack          +28.1 ps    +8.3 ps     +4.5 ps
total negative slack       0           0           0
worst hold slack           (ideal)     +8.1 ps     +8.2 ps
utilization, taps in       64%         68%         68%
SLVT share                 11.2%       11.0%       10.9%
=========================  ==========  ==========  ============

The tree has 213 to 233 ps of latency at SS, 19.5 ps of skew and 32.9 ps of
slew at the slowest register pin. Hold repair added 2,342 buffers at the
tree stage and 485 at global route.

The worst ends at global route, with their time split by
``report_failing_paths``:

===============================  ==========================  ======  =====  =======  =====
end register                     start                       slack   logic  buffers  wire
===============================  ==========================  ======  =====  =======  =====
u_combiner.group_1[0]            backward_load               +4.5    531.4  119.9    35.6
u_combiner.group_1[1]            backward_load               +4.6    610.2  32.5     48.1
u_backward_bmu.error_1           u_backward_feed.bank        +5.4    535.0  118.3    35.1
u_forward_bmu.error_1            u_forward_feed.bank         +7.0    547.9  88.6     44.4
u_acquisition_bmu.error_1        u_acquisition_feed.bank     +7.9    568.9  66.8     50.1
u_acquisition_bmu.distance_2     u_acquisition_bmu.error_1   +8.5    627.3  0        54.4
===============================  ==========================  ======  =====  =======  =====

Times are in ps. Every one of them is logic: the combiner's first stage
(rebase and branch sums) and the BMU's first stage (bank select into the
predictor products) each hold 530 to 630 ps of cells. They meet, but with
under 10 ps in hand before detailed routing.

The recursion loops, each array's metric registers back to themselves, at
global route:

====================  ======  ==========  =========
array                 slack   cell delay  wire delay
====================  ======  ==========  =========
u_forward_acs         +103.1  669.1       3.3
u_acquisition_acs     +68.7   690.4       8.6
u_backward_acs        +71.0   697.2       8.7
====================  ======  ==========  =========

Cell delay counts clock-to-output and every gate, wire delay the wire to each
input pin, both in ps. The permutation stays compact: under 9 ps of any loop
is wire.

Congestion
----------

Global route on M2 to M5 with a 0.25 capacity reduction left one gcell edge
one track over its adjusted capacity. The routability check finds the
tightest place at 96% of what detailed routing fills with ease, and no part
of the die over 100%.

What is left open
-----------------

- Detailed routing, extraction and sign-off timing are not run yet.
- The tile's views for the top come from the tree stage
  (``abstract_source 4_cts``) with estimated wires; they move when the tile
  is routed.
- 2,342 hold buffers at the tree stage are a lot for 4,295 flops. Of the
  2,350 hold buffers in the tree stage's DEF, 1,077 drive a scan input (SI)
  directly, 414 a data input (D) and 859 another hold buffer, so the short
  scan hops from QN to SI take most of them. Stitching with a hop of
  minimum length, or a hold margin below 8 ps on SI alone, would save area.
- ``make check-floorplan-tile`` passes on this run's placement (0 misses).
