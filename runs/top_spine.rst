Top floorplan and placement: spine stages
=========================================

Run ``top-spine``: ``make floorplan-top place-top``. The spine was studied
on the top netlist that synthesis wrote first (24,929 cells, 7,828
registers) with tile views from the tile's clock tree stage; the last
section gives the placement of the current netlist (25,147 cells, 7,871
registers) with the routed tile's views from run ``tile-layout``.

Outline
-------

The L is built from the tile unit. A unit is, west to east, metric macros A
and B stacked and mirrored (33.25 um), the memory channel (15.0 um), the tile
(95.958 um), the sample channel (12.0 um), and metric macro C with the sample
macro above it (33.25 um): 189.458 um, 189.648 um on the 0.432 um grid that
keeps sites and M5 tracks in step. A slot is the tile's height (96.12 um,
above the 93.6 um of A and B) plus a stack channel below it of at least
9.8 um, 108.0 um on the 2.16 um grid of rows and M4 tracks. The floorplan
stops if rounding makes the channel between tiles wider than 12 um.

=========================  ===========================================
item                       value
=========================  ===========================================
bounding box               383.616 x 652.320 um (two columns, six slots)
notch                      x above 191.808 um and y above 326.160 um
die area                   187,680 um2
channel between tiles      11.88 um
slots                      lanes 0 and 1 above the hub, 2 to 4 up the north arm,
                           5 to 7 up the east arm from the south edge
=========================  ===========================================

The die is a true L: ``initialize_floorplan`` takes a six-vertex polygon for
the die and for the core, makes rows only inside it, and the DEF's
``DIEAREA`` is that polygon. ``place_pins`` leaves the notch's edges free
(PPL-0304) and the power grid is trimmed to the outline.

Every macro is placed by query and fixed: A and B in MY and C and the sample
macro in R0, so that the pin edge of each faces its tile, and the store in
R0 in the hub, 60 um from the west edge, facing the configuration logic and
the west ports. Each metric and sample macro is matched to its tile by
walking a few cells out from its pins, not by name. ``in_*``, ``scan_*``,
``clk`` and ``rst_n`` are on the west edge beside the hub, ``out_*`` on the
south edge beside it.

The grid has M1 and M2 rails, M5 straps over the top's rows and over each
SRAM (which picks up its M4 supply pins), M6 straps of 0.288 um at 5.4 um
that cross the tiles' M5 pins, M7 straps of 0.544 um at 10.8 um, and an M8
and M9 mesh of 1.6 um at 20 um with the supply pins on M9. M6 to M7 vias
use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um. The feed points for
IR analysis, an assumed bump array of each rail every 40 um with three points
under each 16 um pad, are written into the top's sign-off configuration by
``make power-sources``.

Cause
-----

The first placement left the spine stages free. The placer put the stage
next to each tile anywhere on the line between its neighbours, so the tile
ports of the far lanes saw hops of 150 to 430 um:

.. code-block:: text

   g_lane[3].u_up_0.q   <- g_lane[3].u_tile/out_llr  slack -157.6  buf 555.9  wire 44.6  dist 413.1
   g_lane[4].u_up_0.q   <- g_lane[4].u_tile/out_llr  slack  -93.0  buf 463.7  wire 71.7  dist 428.5
   g_lane[3].u_tile/in_sample <- g_lane[3].u_down_1.q slack -55.9  buf 641.3  wire 37.5  dist 371.9
   g_lane[5].u_tile/rst_n <- g_lane[5].u_down_1.q    slack  -42.5  buf 206.7  wire 47.5  dist 149.7

The lowest tile of the east arm also stood on the die's south edge, with no
room for its spine stages next to its spine pins.

Fix
---

Every slot now keeps its stack channel below the tile. The spine stage next
to each tile, both ways (``u_down_1``, ``u_up_0``), is held by an inclusive
region to the channel below its tile. The middle stages (``u_down_0``,
``u_up_1``) are held to the channel nearest to 40% of the way from the hub to
the tile, since the first hop also carries the hub's logic. A channel that
holds the stages of several lanes gets one region, because the legalizer
refuses overlapping regions (DPL-0036).

=================================  ==============  ==============
placed top, SS, ideal clocks       stages free     stages held
=================================  ==============  ==============
worst setup slack                  -157.6 ps       -160.0 ps
total negative slack               -6,560.6 ps     -6,143.9 ps
worst spine hop                    -157.6 ps       over +41 ps
worst end off the scan ports       -157.6 ps       -93.9 ps
=================================  ==============  ==============

The worst slack is a scan port's in both runs (-132.6 ps before), so the
row that shows the fix is the worst end off the scan ports. With the stages
held, every end that fails at placement is a scan port or ``out_ready``:

==================================  ==================================  ======  =====  =======  =====  ========
end                                 start                               slack   logic  buffers  wire   distance
==================================  ==================================  ======  =====  =======  =====  ========
scan_out                            g_lane[4].u_tile/scan_out           -160.0  0      597.6    135.7  560 um
g_lane[4].u_tile/scan_in            scan_in                             -148.7  0      538.7    55.2   499 um
u_hub.u_flow_control.credits        out_ready                           -93.9   245.0  121.5    27.3   60 um
u_hub.u_merger.port_llr             out_ready                           -78.3   206.1  142.1    30.1   69 um
u_hub.u_merger.stored               out_ready                           -33.2   165.6  151.2    16.0   41 um
==================================  ==================================  ======  =====  =======  =====  ========

Times are in ps. 54 failing ends, -3,644 ps of the total, are scan ports or
tile scan pins: the functional constraints give the scan ports 30% of the
period, and the scan ports stand beside the hub while the chains of the far
tiles start and end up to 580 um away. 53 ends, -2,500 ps, lie behind
``out_ready``, whose 420 ps input budget leaves about 390 ps for the port
buffer, the wire and 165 to 265 ps of logic in the flow control and the
merger.

The timer counts each tile's clock pin 191.6 ps early in ideal mode (the
fastest of the tile's own insertion delays), as the top's tree will do, so
the tile ports are timed as they will be behind the tree.

Congestion
----------

The routability check finds the tightest place at (144.8, 117.4) um, in the
stack channel below lane 0 near the sample channel, at 118% of what detailed
routing fills with ease. 1% of the die asks for over 100%, and what passes
115% adds up to 168 tracks. It expects the design to route.

Current placement
-----------------

Four things changed after the spine fix: synthesis took ``out_ready`` off
the hub's wide selects and was run again on later RTL, the functional
constraints now keep only hold on the scan ports (the chains are timed in
the shift mode), ``buffer_ports`` puts a buffer on every port after the
chains are stitched, and each tile now stands at the top of its slot on the
grid, so that the highest one stays inside the core. The same scripts then
give, at SS with ideal clocks:

=========================  ==========================================
item                       value
=========================  ==========================================
worst setup slack          +128.5 ps
total negative slack       0
worst hold slack           +16.9 ps (ideal clocks)
utilization                49.9% of the core, macros in
SLVT share                 0.2% of 53,364 cells
scan chains                8, of 983 or 984 flops, plus 64 tile chains
=========================  ==========================================

The closest ends:

==================================  ================================  ======  =====  =======  =====  ========
end                                 start                             slack   logic  buffers  wire   distance
==================================  ================================  ======  =====  =======  =====  ========
u_hub.length_reload                 u_hub.u_input_buffer.head         +128.5  566.8  0        13.6   3 um
g_lane[6].u_mem_if.alpha_read_q     g_lane[6].u_mem_if.read_mux_q     +141.0  92.9   442.7    42.9   35 um
g_lane[2].u_mem_if.alpha_read_q     g_lane[2].u_mem_if.advance        +148.2  67.2   436.2    56.9   148 um
u_hub.u_input_buffer.head           in_valid                          +150.6  145.3  115.2    39.2   107 um
g_lane[5].u_down_0.q                u_hub.u_flow_control.drain_left   +161.4  141.7  344.8    55.3   317 um
==================================  ================================  ======  =====  =======  =====  ========

Times are in ps. The memory interfaces' ``advance`` and read-mux select
registers each drive a few hundred loads and spend 400 to 470 ps in their
buffer trees; they meet with over 140 ps in hand at placement.

What is left open
-----------------

- The top's clock tree, routing, IR analysis and sign-off timing are not run.
- The top's LEF for the hand-off: ``write_abstract_lef`` gives the bounding
  box as SIZE. With ``-bloat_occupied_layers`` it obstructs the notch as well;
  without it the obstructions follow the shapes and leave the notch free, but
  nothing in the LEF states the L, and the kit's technology LEF has its
  OVERLAP layer commented out.
- ``signoff --early`` on this placement passes the tap rule, exceptions and
  constraints; its sdc check fails on port budgets that the top's limits do
  not list (scan ports in the functional mode, stream ports in the shift
  mode), which is not a layout matter.
- ``make check-floorplan-top`` passes on this placement (0 misses).
