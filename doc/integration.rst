banjul-det integration notes
============================

banjul-det is delivered as one hard macro, ``banjul_det``, with the eight
tiles, the 33 SRAM macros and the hub inside it. Its outline is an L: the
north-east quarter of the bounding box is left free for the front end's
macro. ``make handoff`` writes the views below into ``build/handoff/`` from
the top's final stage, and ``make handoff-check`` reads them back as we
expect the chip team to read them. The hand-off carries no sign-off of its
own, so we take a set of views as valid only where ``make signoff`` has
passed on the same commit.

Release 1.3 is release 1.2 with one change of function, the prior weight
``P``, made in the metal layers alone: both levels keep release 1.2's base
layers, pins, outline, clock tree and spare cells' places. Figures in these
notes come from the runs named beside them. Those of release 1.3 are from
run ``make-signoff-13``, ``make signoff`` at commit ``02b98db``, the second
pass in the clean clone and build of ``make-signoff-12``, which built
release 1.2 again from its commit ``3650efe`` as the base. It passed all 17
steps, with SIGNOFF PASS for the tile and for the top, and read the
hand-off back. Figures that the change leaves as they were keep the run of
release 1.2 that measured them, ``make-signoff-11``.

Release 2.1: latency within 280 cycles with configuration beats between sectors
-------------------------------------------------------------------------------

Release 2.1 (commit ``9336f21``) is, for a chip team that holds release
2.0, the same block with the flow control's latency rules mended. Its
figures come from ``make-signoff-19``, ``make signoff`` with the release
bars in a clean clone at ``e914461``, which passed all 17 steps and gave
SIGNOFF PASS at the four configurations. Where the sections below give
release 2.0's figures, those of this section replace them.

* Cycles at the input port. Two behaviours change, and no other rule of
  the interface notes does:

  - A configuration beat between sectors (after a sector's last data beat
    has advanced and before the next data beat or flush) is handled with
    an empty step, which needs a credit like any step. With ``out_ready``
    low, such beats can therefore wait where release 2.0 wrote them at
    once. After reset and after a drain they take no step, as before.
  - ``in_ready`` is low from the edge that takes a flush until the edge at
    which the drain's 287th empty step advances. Release 2.0 took up to
    two beats behind a flush, which then waited through the drain.

  The empty steps count as steps, so each configuration beat between
  sectors moves the 64-step window grid of later sectors by one
  (banjul-det specification, Sliding windows). A model that predicts the
  LLRs bit for bit must count them.
* Latency. With ``in_valid`` and ``out_ready`` held high every data beat
  leaves 274 cycles after it was taken, whatever configuration beats come
  between sectors, before the first sector or behind a flush. Each
  configuration beat inside a sector adds a cycle to the data beats in
  flight, as before (banjul-det specification, Throughput and latency).
  The bench's workload, which writes ``L`` inside a sector, measures 275.
  Throughput is unchanged, 9.6 Gbit/s at 1200 MHz and 10.40 Gbit/s at
  1300 MHz.
* Layout. The tile is release 2.0's byte for byte. The top is laid out
  anew, with a new netlist, placement, clock tree and routing, so every
  mask of the top's own cells and wires changes. The outline, the notch,
  the supply straps on M9 and every pin are those of release 2.0, and
  ``make handoff-check`` found all 312 pins of the top and 781 of the
  tile as the tables give them.
* Timing and clocking. Setup at SS at the top +84.2 ps at 833 ps and
  +20.2 ps at 769 ps (``out_ready`` into the merger's skid flag), hold at
  FF +6.4 ps (an SRAM input, an estimate on typical-only views); the tile
  as in release 2.0. Flat timing at 769 ps: +20.58 ps of setup and +6.38
  ps of hold. The models state the same minimum period, 747.8 ps at SS and
  449.8 ps at FF. The mean arrival of the top's registers after ``clk`` is
  540.0 ps at SS and 361.4 ps at FF, with 27.5 and 19.4 ps of skew, and
  the registers that take the input ports are clocked 5 ps (SS) and 3.5 ps
  (FF) ahead of the others (10 and 7 ps in release 2.0).
* Power and IR at the workload (estimates, as before): 422.3 mW at 1200
  MHz and 457.1 mW (43.94 pJ/bit) at 1300 MHz, the top's own cells 44.2
  and 47.9 mW; static drop at the top 2.03% and 2.20% on VDD, 2.01% and
  2.17% on VSS, the tile's as in release 2.0.
* Spares. 520 free gates in the tile, as before, and 1,908 at the top
  (4.79% of 39,860 own placed cells); every placed cell stands within
  33.9 um (tile) and 37.0 um (top) of each master of a complete cluster.
  The metal-only stage's base stays release 2.0 (README, Metal-only
  changes).

Release 2.0 and the 1300 MHz grade
----------------------------------

Release 2.0 (commit ``ceb72e2``) is, for a chip team that holds release
1.3, the same block and function on new base layers, closed at 769 ps and
signed off on one layout at both grades (doc/plan.rst, Speed grade 1300).
Its figures come from ``make-signoff-18``, ``make signoff`` with the
release bars at that commit, which passed all 17 steps and gave SIGNOFF
PASS at the four configurations; the layout is that of
``make-signoff-17``, made from ``52a1870``, whose figures are the same.
Where the sections below give release 1.2's or 1.3's figures, those of
this section replace them for release 2.0.

* Every layer is new. Both levels are laid out again from rtl/, with a new
  tile netlist (its bank select in eight register copies, the input
  buffer's data registers loading without ``in_valid``; both keep every
  port's cycles), new spare cells, a new clock tree and a new power grid
  under the same straps. Every mask changes.
* No pin moved. Both floorplans place every signal pin from the tables of
  release 1.1, which releases 1.2 and 1.3 kept, and ``make handoff-check``
  found all 312 pins of the top and 781 of the tile as the tables give
  them. The outline, the notch, the supply straps on M9 and the
  obstructions are as in release 1.3.
* Timing models. One set of views serves both grades; the constraints of
  the two grades differ in the functional period alone (833 or 769 ps).
  The models state a minimum period of 747.8 ps at SS and 449.8 ps at FF,
  the tile's, under both periods. Setup at SS: +94.9 ps at 833 ps and
  +30.9 ps at 769 ps at the top, +94.7 and +30.7 ps in the tile; hold at
  FF +4.9 ps (an SRAM input, an estimate on typical-only views) and +7.5
  ps in the tile. Flat timing at 769 ps: +27.03 ps of setup and +4.95 ps
  of hold.
* Clocking. The mean arrival of the top's registers after ``clk``, the
  reference of the port budgets, is 541.7 ps at SS and 362.9 ps at FF
  (578.0 and 382.0 ps in release 1.3), with 26.3 and 22.8 ps of skew. The
  registers that take the input ports are clocked 10 ps (SS) and 7 ps (FF)
  ahead of the others, within the port registers' window of 5% of the
  period about the mean. The chip's tree should reach ``clk`` early by
  that mean, as before.
* Power and IR at the workload (estimates: the SRAMs count at the
  specification's power per macro):

  ============================  =================  =================
  figure                        1200 MHz           1300 MHz
  ============================  =================  =================
  total                         422.7 mW           457.5 mW, 43.98
                                                   pJ/bit
  each tile                     26.11 mW           28.27 mW
  the top's own cells           44.6 mW            48.3 mW
  leakage, switching (top run)  4.3, 22.4 mW       4.3, 24.3 mW
  static drop, top + tile, VDD  2.03 + 0.34%       2.20 + 0.37%
  static drop, top + tile, VSS  2.01 + 0.30%       2.17 + 0.32%
  ============================  =================  =================

  The 3% per rail is shared 2.4% at the top and 0.6% in the tile at both
  grades, on the same assumed bump array as before.
* Latency and flow control are release 1.3's, with 275 cycles in the
  bench's workload and the same valid/ready behaviour at every port;
  release 2.1 changes them (above). Throughput 9.6 Gbit/s at 1200 MHz and
  10.40 Gbit/s at 1300 MHz.
* Spares. Ten clusters in the tile and 108 at the top cover every free row
  site: 520 free gates in the tile (1.14% of its 45,558 placed cells) and
  1,944 at the top (4.86% of 39,979), and every placed cell, repeaters
  included, stands within 40 um of each master of a complete cluster (worst
  33.9 um in the tile, 36.6 um at the top). A change in metal alone takes
  release 2.0 as its base (README, Metal-only changes).

Changes from release 1.2
------------------------

For a chip team that holds release 1.2:

* Function. Configuration address 244 is the prior weight ``P`` in bit 0
  (bits 63 to 1 have no effect), reset value 0. A beat to 244 is handled
  as a reserved write is, and its word is still written to the store. A
  sector takes ``P`` at its first beat, as it takes ``L`` and ``K``, and
  with ``P = 1`` the prior enters the branch metric at half the weight.
  With ``P = 0``, the reset value, every output is that of release 1.2
  (banjul-det interface notes, Configuration map and Reset).
* Timing, power and IR at sign-off (``make-signoff-13``): top setup at SS
  +17.7 ps (release 1.2 +18.0) and hold at FF +4.9 ps (+0.31, at lane 1's
  sample SRAM ``we_in``, which now has a spare buffer in front of it);
  tile +23.3 and +7.8 ps (+23.1 and +8.0); flat timing +18.20 ps and
  +4.92 ps; power at the workload 414.8 mW (414.3), the top's own cells
  43.1 mW; static IR drop 1.97% on VDD and 1.94% on VSS at the top (1.96
  and 1.94), 0.33% in the tile. The clock tree is release 1.2's, and its
  figures below stand.
* Views. The LEF of both levels is pin for pin that of release 1.1 and
  1.2, and the outline and notch are unchanged. The GDS, netlist, SPEF and
  timing models change; the models again state the block's minimum period,
  the tile's.
* Masks. Layer by layer against release 1.2's GDS (``make mask-layers``,
  a report, not a check; the sign-off's frozen comparison judges the base
  layers):

  =========  ===============================================  =====================================
  level      layers that differ                               layers the same
  =========  ===============================================  =====================================
  tile       M2, M3, M4, M5 and V1, V2, V3, V4                every base layer, V0, M1 (drawn area
                                                              the same, 76 more shapes)
  top        M2 to M7 and V1 to V6, the tiles' changes        every base layer, V0, M1 (drawn area
             included                                         the same, 1,260 more shapes), V7,
                                                              M8, V8, M9
  =========  ===============================================  =====================================

  The block's new masks are therefore M2 to M7 and V1 to V6 (run
  ``make-signoff-13``, ``make mask-layers``).

* Spares. The change used spares at both levels; those left serve the next
  change (runs/eco_metal.rst):

  ======  ================================================  =================================
  level   used                                              left
  ======  ================================================  =================================
  tile    70 gates and 2 flip-flops, from clusters 09, 03,  502 gates and 42 flip-flops; all
          04, 08, 10 and 01 (north-west 29 gates, south-    of the north-east and south-east
          west 41 gates and 2 flip-flops)                   (208 gates, 16 flip-flops)
  top     21 gates and 2 flip-flops in the hub (clusters    1,562 gates and 174 flip-flops,
          47, 79, 06), 1 BUFx2 in lane 1's macro rows       every lane's clusters complete
          (cluster 57)                                      but cluster 57
  ======  ================================================  =================================

  With the used spares gone, the furthest functional cell of the tile
  stands 84.2 um from a complete cluster (30.2 um before), and of the top
  45.6 um (34.3 um); a later change reaches spares of incomplete clusters
  nearer than that.

Views
-----

=======================  ==============================================================
file                     contents
=======================  ==============================================================
banjul_det.gds           layout of the top with the tile's layout merged in
banjul_det.lef           abstract: pins, supply pins on M9, obstructions clipped to the L
banjul_det_ss.lib        timing model at SS, 0.63 V, 100 C (the sign-off corner)
banjul_det_ff.lib        timing model at FF, 0.77 V, 0 C
banjul_det.v             final netlist of the top with its spare cells, the tiles and
                         SRAMs as instances
banjul_det.spef          parasitics of the top's own nets, couplings listed by pairs
banjul_det_func.sdc      functional constraints, resolved
banjul_det_shift.sdc     scan shift constraints, resolved
=======================  ==============================================================

How they are written:

* Each timing model comes from a session of its own with one corner loaded,
  because with two corners loaded the fast model takes the slow
  clock-to-output. The session reads the final database and the tile's
  view at that corner, sets ``::timing_model_views`` to 1 before it reads
  the constraints, so that the input driving cells are left out of every
  arc, builds on the propagated clock tree and extracts the routed metal.
  The clock pin therefore carries the tree's insertion delay
  (``min_clock_tree_path`` and ``max_clock_tree_path``).
* The LEF comes from ``write_abstract_lef -bloat_occupied_layers`` and is
  then clipped to the die outline of the final DEF (see the next section).
  Before it is kept, the clipped LEF is checked so that no obstruction and
  no pin reaches outside the outline.
* The SPEF is extracted from the final database with the couplings kept as
  pairs. The extraction refuses a layout with a short or an open, and
  ``make handoff`` then fails with no SPEF.
* The committed constraints source a file of procedures from the sign-off
  installation, which the integration team does not have. Both modes are
  therefore read in a session on the final database, with the clock tree
  built, and written out again with ``write_sdc``. The files hold plain
  SDC, and the port delays name the reference clock pin that those
  procedures chose.

The netlist instantiates ``banjul_tile`` eight times. The tile's own
netlist, parasitics and views are not part of this hand-off, so a flat
simulation or a flat timing run needs them from the tile's build.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the LEF, each Liberty file and the netlist in
router sessions of their own. It links the netlist against the kit's cell
LEFs and SS Liberty, the SRAM views and the tile's LEF and SS view, and
then compares the views with each other and with the final DEF: the size
against the die, the notch against the obstructions (with the outline
check of the LEF clip), the pin sides and layers against the top's
settings, and the pin names and directions of the LEF, both models and the
netlist. It fails on a view that cannot be read or linked, on a report
section that is missing and on any disagreement. In run
``make-signoff-11`` all four views agreed on 310 signal pins (188 in, 122
out), and the netlist linked with no unresolved cell: 270,974 instances,
the DEF's count, of which 40,921 have Liberty (the top's 40,880 own cells,
spare cells among them, and its 41 macros) and the rest are fill, decap,
tap and row-end cells. The same step compares the top's LEF and the tile's
LEF pin by pin with tables of release 1.1 (Pins below).
``make handoff-check-test`` shows the check failing on broken copies of the
views.

The L outline
-------------

The die is the L of the floorplan (banjul-det specification, section
Floorplan):

==========================  ===================================================
item                        value
==========================  ===================================================
bounding box, LEF ``SIZE``  387.936 x 652.320 um, origin at the lower left
notch                       x above 193.968 um and y above 326.160 um,
                            63,264.6 um2
die area of the L           189,794 um2
==========================  ===================================================

LEF gives a block its bounding box (``SIZE``) and no other outline. A
rectilinear outline can only be stated by obstructions on a layer of type
``OVERLAP``, and the ASAP7 technology LEF has that layer commented out.
With this kit the LEF therefore cannot state the L. We make sure instead
that nothing of the macro lies in the notch:

* ``write_abstract_lef -bloat_occupied_layers`` writes one obstruction the
  size of the bounding box on every layer in use (implants, wells, M1 to M9
  and the pad layer), the notch included.
* Without the option it writes about 48,000 grown shapes, and those still
  reach into the notch on every layer in use (seen on the final database
  built from commit ``2e131bc``).
* The hand-off LEF keeps the first form and splits each obstruction into
  the two rectangles of the L, so the notch holds no obstruction and no
  pin. Two comment lines at the top of the macro give the outline's
  vertices.

The hand-off LEF holds 40 obstructions, the two rectangles of the L on each
of 20 layers, and the notch is covered by none of them (run
``make-signoff-11``). Every layer up to the pad layer is blocked over the
whole L, so no chip wiring may cross the block.

The integrator's placer sees the full ``SIZE`` box. The front end's macro in
the notch must therefore be placed by hand, or with the overlap of the two
boxes allowed, and its halo counted from the L's inner edges.

In the GDS the drawn layers hold nothing in the notch, but the boundary
layer (235/0) carries the bounding box, not the L.

Pins
----

Every signal pin touches the die edge, 0.084 um deep and 0.024 um wide
(run ``make-signoff-11``):

=========  =======  =====  ==========================  ==============================================
edge       layer    pins   centres along the edge      ports
=========  =======  =====  ==========================  ==============================================
west       M4       260    y = 2.220 to 110.124 um     ``in_*`` (``in_ready`` among them), ``scan_*``,
                                                       ``clk``, ``rst_n``
south      M5       50     x = 79.404 to 191.724 um    ``out_*`` (``out_ready`` among them)
=========  =======  =====  ==========================  ==============================================

Both groups stand beside the hub at the bend of the L, south-west of the
notch, and no pin faces the notch. ``clk`` is at y = 48.3 um on the west
edge.

The LEF of release 1.2 keeps every pin of release 1.1, and so does the
tile's LEF inside it. ``make handoff-check`` compares each pin's name,
direction, use, layer and shapes in both LEFs with tables written from the
LEFs of release 1.1 (run ``make-signoff-7``) and fails on a pin added,
removed or moved. In run ``make-signoff-11`` it found all 312 pins of the
top (the 310 signal pins and the two supplies) and all 781 of the tile as
the tables give them, and both LEF files are byte for byte those of
``make-signoff-6`` and ``make-signoff-7``. A team that holds the LEF of
release 1.1 therefore keeps it, and its chip floorplan and routing stand.

Release 1.1 moved 189 of the 310 signal pins along their edges from their
places in release 1.0, with the outline, the pin list, each pin's edge and
layer, the supply pins and the obstructions unchanged. A chip floorplan made
from the LEF of release 1.0 must take the current one.

Power
-----

Supply pins
~~~~~~~~~~~

The supply pins are the top's M9 straps, 2.0 um wide, each rail every
8 um with the two rails alternating every 4 um:

====  =====  ======================  =============================================
rail  pins   x of the straps (um)    extent
====  =====  ======================  =============================================
VDD   47     10.16 + 8k to 378.16    y = 2.151 up to 651.16 um west of the notch,
                                     to 325.16 um below it
VSS   48     6.16 + 8k to 382.16     the same, up to 650.169 um in the west
====  =====  ======================  =============================================

The block takes its supply from above, onto these straps. Below them the
grid holds an M8 and M9 mesh, M7 straps every 5.4 um, M6 straps across the
tiles' M5 supply pins and the cell rails (banjul-det specification,
section Floorplan).

Feed points and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The static drop is shared out as 1.0% in the tile and 2.0% at the top
(banjul-det specification, section Floorplan), counted from the points
where the supply enters the M9 straps, which the analysis holds ideal.
Drop in the bumps, the package and any chip wiring above comes on top of
it and is the chip team's.

The top's result rests on an assumed bump array, which the chip's bumps
(or its redistribution onto the straps) must match or better:

* Bumps of each rail every 30 um in both directions over the block, each a
  16 um pad on that rail's M9 straps. The first VDD bump stands at
  (10.16, 10.151) um and the first VSS bump at (21.16, 25.151) um.
* Three feed points along each strap of the rail under each pad, at the
  pad's centre and 6 um either side of it.
* This gives 220 VDD bumps with 1,122 feed points and 196 VSS bumps with
  1,176 feed points (written into the top's sign-off configuration from the
  placed DEF).

A sparser feed voids the results below, and the top's IR analysis must
then be run again with the chip's own feed points. The feed is the same in
both releases.

======  ====  ===================================  ====================================
level   rail  release 1.2, ``make-signoff-11``     release 1.1, ``make-signoff-6``
======  ====  ===================================  ====================================
top     VDD   1.96% (13.7 mV), at ``g_lane[2]``    1.96% (13.7 mV), at ``g_lane[2]``
              tile (138.2, 385.0) um               tile (138.2, 385.0) um
top     VSS   1.94% (13.6 mV), at ``g_lane[3]``    1.94% (13.6 mV), at ``g_lane[3]``
              tile (138.0, 493.0) um               tile (138.0, 493.0) um
tile    VDD   0.33% (2.29 mV), at a clock buffer   0.27% (1.90 mV), at a clock buffer
              (5.9, 22.4) um                       (53.7, 42.4) um
tile    VSS   0.32% (2.22 mV), at a register       0.26% (1.83 mV), at a register
              (4.1, 13.5) um                       (4.3, 6.5) um
======  ====  ===================================  ====================================

The tile passes its 1.0% with room at 0.7 V. The top passes its 2.0% with
0.04 points to spare on VDD and 0.06 on VSS, the same figures and places
as in release 1.1. Because the top's power counts the SRAMs from their
typical-only views, its drop is an estimate.

Power from the workload
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off power of the top bench's ``workload`` test at the typical corner
in functional mode. Every tile counts with the power of its own sign-off in
the same run.

=========================  ===============================  ===============================
part                       release 1.2 (mW),                release 1.1 (mW),
                           ``make-signoff-11``              ``make-signoff-6``
=========================  ===============================  ===============================
each tile                  25.26                            25.23
eight tiles                202.0                            201.8
33 SRAM macros (estimate)  169.2                            169.1
the top's own cells        43.0                             43.8
total                      414.3                            414.8
=========================  ===============================  ===============================

The sign-off reports 371.3 mW in macros. The tiles' share of it is eight
times the tile's own figure, and the SRAMs take the rest. The top's own
cells take the total less the macros. The tile's figure of release 1.2
includes its spare cells. The top's own power splits by class as follows:

=====================  ===============================
class                  release 1.2 (mW),
                       ``make-signoff-11``
=====================  ===============================
clock network          9.6
sequential             16.2
combinational          17.3
total                  43.0
=====================  ===============================

The same report gives 21.0 mW of switching and 4.3 mW of leakage power
(and 129.9 mW of internal power). These three add up to 155.3 mW, less
than the total without the tiles (212.3 mW), and the report does not
break the difference down.

VDD supplies the whole 414.3 mW, about 0.59 A at 0.7 V, and VSS returns the
same current. The SRAM share is an estimate, since it comes from the
typical-only views and the power per macro that the specification states.

Clocking
--------

``clk`` is the only clock, 833 ps in functional mode and 10 ns in shift
mode. The top's own distribution is inside the macro, and each tile's tree
inside the tile, so a register is clocked some 580 ps after the edge at the
pin at SS. The port budgets count from the mean arrival of the top's
registers (banjul-det specification, section Clocking). The chip's tree
should therefore reach the ``clk`` pin early by that mean arrival, as the
top's distribution reaches each tile's clock pin early by the tile's own
tree, so that the neighbours' registers and ours are clocked together. The
timing models carry the same insertion delay on the clock pin.

The top's clock is a designed distribution, not a tree left to the tree
builder (banjul-det specification, section Clocking). A trunk of matched
stages runs from a root buffer beside the port to one drive point in each
slot, every drive point through the same cells over the same length of
wire. Below each drive point a chain of buffers feeds the root of the
slot's register tree, the tile's clock pin, the clock gate and the SRAM
groups, each from the chain net that brings it nearest its aim. The tree
builder only clocks each slot's registers from their root, and no later
step resizes or buffers the trunk, the chains or the taps. The spare
flip-flops join the leaf net of their nearest register once the slot trees
stand. The specification bounds the register skew, the mean insertion
delay and the lead of each SRAM's clock on the mean of the registers that
write it. ``make clock-tree`` also holds each tile's register mean to a
window behind the top's registers at that tile's ports (768 or 769 a
tile), which keeps the tile's own port budgets. The figures below are in
ps:

==================================  ==============  ===============  ===============  ==========================
figure                              bound           SS               FF               run
==================================  ==============  ===============  ===============  ==========================
mean register arrival after         -               585.1            389.6            ``make-signoff-11``,
``clk``, the reference of the                                                         sign-off
port budgets
register arrival, min / mean /      mean 600 at     562.8 / 578.0 /  368.3 / 382.0 /  ``make-signoff-11``,
max (midpoint of early and late,    SS, 400 at FF   597.1            401.4            clock tree check
spare flip-flops included)
register skew                       40              34.3             33.0             ``make-signoff-11``,
                                                                                      clock tree check
SRAM clock lead on its writers'     20 to 90        44.2 to 65.0     22.6 to 37.6     ``make-signoff-11``,
mean (33 SRAMs)                                                                       clock tree check
lead of the top's registers at a    6 to 36 at SS,  12.0 to 26.4     7.7 to 14.7      ``make-signoff-11``,
tile's ports on the tile's          7 to 35 at FF                                     clock tree check
register mean (8 tiles)
port registers (278), spread        -               13.6             13.5             ``make-signoff-11``,
among themselves                                                                      clock tree check
port registers, furthest from the   41.65           14.9             15.1             ``make-signoff-11``,
mean arrival of all                                                                   sign-off
clock tree path in the models, at   -               490.6 to 619.3   328.6 to 409.5   ``make-signoff-11``,
20 ps on ``clk``                                                                      hand-off check
minimum period in the models,       -               816.4            479.6            ``make-signoff-11``,
the tile's                                          (estimate)       (estimate)       hand-off check
minimum pulse width in the models,  -               113.9 / 190.8    82.7 / 136.4     ``make-signoff-11``,
high / low                                                                            hand-off check
==================================  ==============  ===============  ===============  ==========================

Every bound holds at both corners, the tile lead at FF by 0.7 ps (lane 7).
The spare flip-flops set the latest register arrival at both corners.
Without them the same report gives a skew of 29.0 ps at SS and 27.7 ps
at FF. The SRAM taps aim at 65 ps at SS and 45 ps at FF, and no SRAM lies
outside the window. The SRAM figures rest on typical-only views and are
estimates.

The sign-off puts the mean register arrival at 461.8 ps at TT. Its
furthest port register is the merger's ``port_full`` register at every
corner (14.9 ps at TT as well). The clock tree check, which takes the
midpoint of early and late arrivals, put it 13.7 ps from the mean at SS
and 14.0 ps at FF. The sign-off also reports a clock skew of 35.8 ps and
does not name its corner. The worst clock slew is at a spare flip-flop
(``spare_02_18``), 3.8 ps inside the limit, against 25.0 ps in release
1.1.

The top's timing in the sign-off of ``make-signoff-11``:

=====================================  ===================  ===================  ===================
figure                                 SS                   TT                   FF
=====================================  ===================  ===================  ===================
setup slack, functional                +18.0 ps             +122.4 ps            +178.2 ps
hold slack, functional                 +27.4 ps             +15.9 ps             +0.31 ps (estimate)
setup slack, shift                     +6.04 ns             +6.33 ns             +6.49 ns
minimum period slack at the tiles'     +16.6 ps             +237.5 ps            +353.4 ps
clock pins
worst clock slew at a register pin     -                    56.2 ps              -
(limit 60 ps at TT)
=====================================  ===================  ===================  ===================

The worst setup path at SS runs from ``out_ready`` into the merger's port
register. The worst hold path at FF runs from lane 1's sample write
register (``g_lane[1].u_mem_if.sample_write_q``) into the ``we_in`` pin of
its sample SRAM. That figure rests on an SRAM arc, so it is an estimate, and
it leaves almost no margin. The flat timing across the hierarchy in the
same run found the same two paths, with 18.21 ps of setup at SS and
0.28 ps of hold at FF. The router's own timing after the ECO stage gave
+19.3 ps of setup at SS and +9.8 ps of hold at FF. In release 1.1 the
sign-off passed with 17.1 ps of setup at SS and 3.0 ps of hold at FF
(``make-signoff-6``).

Each model states the larger of two minimum periods: that of the top's own
paths, 739.3 ps at SS and 445.7 ps at FF, and that of the tile's own view
at the same corner, 816.4 and 479.6 ps (``make-signoff-11``, hand-off
step). The tile's figure is the larger at both corners, so the models state
it, and it is the block's fastest clock. The hand-off check found the same
figure in each model and in the tile's view at that corner. The sign-off's
minimum period check at the tile instances met it with 16.6 ps to spare at
SS, against 13.4 ps in release 1.1 (``make-signoff-6``).

Ports
-----

Every port budget counts from the mean clock arrival of the top's own
registers, and the registers on the ports' paths stand on one branch within
5% of the period of that mean (banjul-det specification, section Clocking).
The delays are the share of the 833 ps period that the neighbouring block
takes outside our pins.

===========================  ====================  ====================  =============================
ports                        input delay (ps)      output delay (ps)     note
===========================  ====================  ====================  =============================
``in_valid``, ``in_cfg``,    330 max, 0 min        -                     input stream
``in_zone``, ``in_data``
``in_ready``                 -                     330 max, 0 min        input stream
``out_ready``                420 max, 0 min        -                     the receiver's share (section
                                                                         Flow control)
``out_valid``, ``out_llr``   -                     420 max, 0 min        output stream
``scan_in``, ``scan_out``    250 max, 0 min        250 max, 0 min        30% of the period, setup not
                                                                         timed in functional mode
``rst_n``                    -                     -                     833 ps at most to both
                                                                         synchronizer stages, no hold
===========================  ====================  ====================  =============================

* Inputs are driven by ``BUFx2_ASAP7_75t_L`` in the constraints. The timing
  models leave that driver out, so the integrator's own driver counts.
* Loads are 10 fF on every output and 20 fF on ``out_valid`` and
  ``out_llr``. ``out_ready`` is an input and has none.
* In shift mode the clock is 10 ns and every port takes 30% of it (3,000 ps).
* Uncertainty is 25 ps for setup and 8 ps for hold, with derates of 5% on
  cells and wires and 10% on the SRAM macros.

Timing models
~~~~~~~~~~~~~

The models count every arc from the clock edge at the ``clk`` pin, with
the tree inside, so at chip level they need no budget. The budgets above
are what the block's own sign-off assumed of its neighbours. The models
cover the functional mode only. Shift-mode timing at chip level comes from
the shift constraints. On the layout of release 1.2 the flat timing across
the hierarchy met them with 6.00 ns of setup slack at SS, and the
sign-off with 6.04 ns (run ``make-signoff-11``). The sign-off's figure was
5.96 ns in release 1.1 (``make-signoff-6``).

Two groups of arcs in the models are paths that the block's constraints do
not time, because the models keep only the exceptions that name a start
point alone (run ``make-signoff-11``):

* ``rst_n`` has setup and hold arcs from the synchronizer's asynchronous
  clear and set pins, -487.9 and 593.2 ps at SS. ``rst_n`` is asynchronous
  at chip level and must be excluded from hold there and from setup
  against ``clk``.
* ``scan_out`` has clock-to-output arcs over the chains, up to 1,475.0 ps
  at SS. The scan ports must be excluded from setup in functional mode.

The models' arcs have been compared path by path with the full timing
only on the previous layout (commit ``63b995f``, run ``handoff-check-1``).
There the setup arcs of ``out_ready`` and ``in_data[67]``, with the
constraints' driver and budgets added, gave about 7.5 ps less slack at SS
than the full timing of the same paths. The comparison has not been
repeated on the later layouts of ``make-signoff-4``, ``make-signoff-6`` and
``make-signoff-11``, and hold and the FF corner were never compared in that
way.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released
synchronously by a two-stage synchronizer of asynchronous-clear flip-flops
in the hub, so the chip may drive it from any source without a timing
relation to ``clk``. ``in_ready`` and ``out_valid`` fall in the cycle in
which ``rst_n`` falls.

``rst_n`` must be held low for at least 16 cycles of a running ``clk``. The
design itself needs two, and the specification's conservative count is 11.
Counting rising edges from the first with ``rst_n`` high, the
synchronizer's output rises at edge 2, the tiles, the memory interfaces
and the hub leave reset at edge 5, ``in_ready`` is set at edge 6 and the
first beat can be taken at edge 7 (banjul-det interface notes, section
Reset, and banjul-det specification, section Reset).

A reset returns ``L``, ``K`` and ``P`` to 4096, 16 and 0, empties the input
buffer, the merger and every pipeline, and starts the step count at 0. It
keeps the configuration store, which holds undefined words after power-up
until they are written.

Scan
----

The block has 72 scan chains of mux-D scan flip-flops, each with its own
``scan_in`` and ``scan_out`` bit. Only the two synchronizer stages are kept
off the chains. Every flip-flop passes its inverted output to the next, and
the inverters between two flip-flops, where the tile's chains have any,
come in pairs, so a chain of odd length delivers its pattern inverted.
The spare flip-flops are on no chain.

==================  =================  =========================
bits                chains             flip-flops a chain
==================  =================  =========================
``8i`` to ``8i+7``  tile ``i``         536 or 537
64 to 71            the top's own      983 or 984
==================  =================  =========================

To shift, ``scan_en`` is held high and ``clk`` runs at 10 ns, the shift
constraints' period, with every port at 30% of it. ``scan_en`` also holds
every clock gate open. The longest chain takes 984 cycles to load or
unload. In run ``make-signoff-11`` the project's scan shift check shifted a
random pattern through all 72 chains of the netlist after the ECO stage
for 1,048 cycles while driving every other input at random, ``rst_n``
included, and every chain delivered it. The same step then seeded three
faults into two of the tile's chains (two scan inputs swapped, a scan
enable tied low and an odd inverter count), and the check refused each.
In functional mode ``scan_en`` must be held low, and then no register
takes ``scan_in``. No test patterns come with the hand-off.

A scan shift also shifts the registers that drive the SRAM enables, so
every SRAM, the configuration store among them, can be written at random
during the shift. After a scan shift the store must be written again, and
the block reset, before functional use.

Spare cells
-----------

Both levels hold clusters of spare gates and flip-flops, so that a fix
after tape-out can be made by new wiring between them on the metal layers
alone. The top's spares are in the hand-off netlist, the GDS and the SPEF
(their tie nets), and each tile holds its own inside its layout. Every
spare is an LVT cell, and the flip-flops are the design's own SDFHx1.

========================  ========  ======  ==========  ====  ==========================
level                     clusters  gates   flip-flops  ties  furthest functional cell
                                                              from a complete cluster
========================  ========  ======  ==========  ====  ==========================
tile, each of the eight   11        572     44          88    30.2 um
top                       88        1,584   176         264   34.3 um
========================  ========  ======  ==========  ====  ==========================

The figures are those of ``make spare-check`` in run ``make-signoff-11``,
which passed at both levels.

* Names. A spare is ``spare_NN_K``, with ``NN`` its cluster, and the
  cluster's ties are ``spare_NN_tieK`` (TIELOx1), each driving the net
  ``spare_NN_lowK``.
* Connections. Every spare input but a flip-flop's clock is tied low by a
  tie of its own cluster, and no spare output is connected, so the spares
  drive nothing. The flip-flops' clock pins are on the clock: in the tile
  on its tree, at the top on the leaf net of the nearest register.
* Keep them. The spares must not be removed, resized or otherwise
  optimized by the integration team's tools. Set ``dont_touch`` on the
  spare gates and ties, as our own flow does, and keep the spare
  flip-flops as well. Our flow leaves the flip-flops free only because a
  held flip-flop stops the tree builder. A tool that sweeps cells without
  loads would remove every spare, and the netlist would then no longer
  match the GDS.
* A later metal-only change of the block wires these spares. It changes
  no base layer, no pin and no outline, so the block keeps its LEF, and
  the chip's floorplan and routing stand.

Estimates
---------

The SRAM macros have a typical view only, and every corner reads it. The
constraints give them twice the derate of the cells to cover the missing
slow and fast views. Every figure that rests on an SRAM arc is therefore an
estimate, at both corners. The port arcs of the models start or end at
registers, because every port is registered (banjul-det interface notes,
section Ports), but the minimum period that each model states is taken
over the block's inner paths, the memory interfaces' among them, and is an
estimate too. The SRAMs' power comes from the same views and from the
power per macro that the specification states, so the total power and the
IR drop are estimates as well. The SPEF comes from the kit's single
extraction model, with no separate slow and fast parasitics.

The SRAM macros have no layout in the kit. They are empty cells in the GDS,
and the integration team must merge their layouts before a full-chip DRC or
LVS.
