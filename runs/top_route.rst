Top routing and the SRAM clock taps
===================================

Run ``top-route``: ``flow/top_route.tcl`` and ``flow/top_detail_route.tcl``
(the stages of ``make route-top detail-route-top``) on the clock-tree
database of run ``top-cts-first``, with the routed tile's views at SS and FF
loaded together. The stages were started with the recipes' own command lines,
because make wanted to redo the tile's stages (``flow/settings/tile.tcl`` is
newer than the tile's floorplan database, while the synthesis stamps had not
changed). Run ``top-sram-tap`` is a scratch copy of ``flow/top_cts.tcl``
under ``build/top_route/``, with the SRAM clock pins handled apart. It is not
part of the flow.

Global route
------------

Signals are routed on M2 to M7, so M8 and M9 keep the power mesh alone, with
a layer adjustment of 0.25. After the first routes the stage repairs setup
and hold at SS and FF as the tile's stage does, inside an incremental route.

Clock nets are routed on M5 to M7. The tree was built with its wires priced
as M5, and the first run, which let clock nets down to M3, saw the leaf wires
come out slower than built. 132 ends missed hold after the first routes,
and hold repair then added 9,111 buffers. On M5 to M7, 47 ends missed and repair
added 6,227.

=================================  ==================  ==================
global route, SS and FF            clocks on M3 to M7  clocks on M5 to M7
=================================  ==================  ==================
worst setup slack before repair    -15.8 ps            -10.8 ps
worst hold slack before repair     -11.2 ps            -4.4 ps
worst setup slack after repair     +4.2 ps             +16.7 ps
total negative slack               0                   0
worst hold slack after repair      +8.7 ps             +8.8 ps
edges over the adjusted capacity   217 (1 track each)  228
edges over the real capacity       0                   0
hold buffers in the design         19,694              15,748
standard-cell area                 9,148 um2           8,812 um2
=================================  ==================  ==================

Every edge that passes the adjusted capacity still has free tracks, so the
route has no overflow. The router's own check agrees:

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (236.0, 43.3) (238.3, 45.6) um,
   asks for 107% of what detailed routing fills with ease; 0% of the die asks for over 100%,
   and what passes 115% adds up to 5 tracks.

The crowded edges lie in two kinds of place:

- the memory channels, along their length (vertical edges), most of all the
  east column's beside lanes 5 and 6 (x 220 to 240 um) and the west column's
  (x 40 um);
- the west edge of each tile in the west column (x 50 um, horizontal
  edges), where the wires from the memory interface to metric macro C and
  the sample macro on the far side of the tile climb onto M6. The tile
  obstructs M1 to M5, so these cross it on M6, the only horizontal layer
  left above it. M6 holds 117 of the 229 crowded edges of the first routes,
  against 60 on M3, 30 on M7 and 22 on M5, at 23.8% of its tracks used.

Detailed route
--------------

Fill and decap cells go in first, then the router works on M2 to M7. It ran
for 113 s on 4 threads and stopped after 12 rounds with 72 violations, the
same 72 in both runs. It reports that the count no longer falls
(DRT-9910). Every violation lies where two macros abut or nearly do:

- 48 at the 16 places where two macros of a unit are stacked with no gap
  (A under B, and C under the sample macro, in every lane). The wire into
  the upper macro's pin at the shared edge (``rd_out[0]``) meets the
  obstructions of both macros and the VSS pin beside it: 24 shorts and 24
  spacing faults on M4;
- 24 between metric macro C of lanes 0 and 1 and metric macro A of lanes 6
  and 7, which stand 14 nm apart at x 191.8 um: spacing and corner faults on
  M1 to M4.

Both are matters of the floorplan. The slot leaves 2.5 um between the 93.6
um of a stacked pair and the tile's 96.12 um, which is room for a gap between
the two macros. Extraction finds the same eight nets touching other metal
(RCX-0572).

After extraction the routed top meets timing:

=========================  ==========================================
routed top, extracted      value
=========================  ==========================================
worst setup slack          +36.0 ps (SS, ``in_valid`` to the skid)
total negative slack       0
worst hold slack           +7.6 ps (FF, ``alpha_read_q`` to itself)
router DRC                 72, all at macro abutments
wire length                1,506,109 um
cells                      70,659 (taps, fill and macros left out)
standard-cell area         8,812 um2 (124,041 um2 with the macros)
=========================  ==========================================

SRAM clock taps
---------------

Cause
~~~~~

The tree builder balances the SRAM clock pins like any other sink. On the
database of run ``top-cts-first`` each SRAM is clocked within -11.7 to +10.6
ps of the mean of the registers that write it at FF (mean +2.2 ps), against
the 40 ps lead that the design review asks for in risk R11. An SRAM input needs
50 ps of hold after its clock and gets about 30 ps of clock to output, so each
of the unit's 341 inputs takes a chain of hold buffers. Of the 10,584 hold
buffers of that run, 2,545 chains end at an SRAM input. The 52 ps quoted for
lane 4 in run ``top-cts-first`` is one register against its macro, not the
spread over all 33.

Tries
~~~~~

Both tries take the SRAM clock pins off their nets before
``clock_tree_synthesis``, so that the tree is built on the registers and the
tiles alone, and connect them again after it, before the constraints are
read again and timing is repaired as in the stage.

- ``leaf``: each SRAM is hung on the leaf net that clocks most of its
  writers. A unit's macros sit on both sides of the tile, up to 190 um apart,
  and the three metric macros landed on one leaf. The SRAMs then came out 14
  to 200 ps after their writers at FF, the loaded leaves made their own
  registers late, and the interface registers' hold paths between each other
  failed. Hold repair left -121.9 ps after 14,278 buffers.
- ``early``: one BUFx12f for each group of SRAMs (metric macros A and B, macro
  C with the sample macro, and the store), placed at the middle of their
  clock pins. Its input taps the output of the tree cell within 120 um whose
  FF arrival, plus the buffer and wire delay seen on the previous pass, comes
  nearest to 40 ps before the mean of the group's writers. Three passes, then
  ``detailed_placement``. A variant aims 40 ps before the earliest writer.

==============================  ==============  ===============  ===============  ===============
clock tree stage, SS and FF     stock           leaf             early, mean      early, earliest
==============================  ==============  ===============  ===============  ===============
SRAM clock to writers, FF       -11.7 to +10.6  +13.7 to +200.7  -54.6 to -25.5   -61.8 to -23.6
SRAM clock to writers, SS       +0.5 to +11.0   +17.5 to +317.0  -113.6 to -55.6  -124.1 to -55.7
hold buffers                    10,584          14,408           3,834            3,228
chains ending at an SRAM input  2,545           523              529              330
worst setup slack               +1.5 ps         -7.2 ps          +3.8 ps          0.0 ps
worst hold slack                +8.0 ps         -121.9 ps        +8.0 ps          +8.0 ps
standard-cell area              8,358 um2       8,906 um2        7,779 um2        7,864 um2
==============================  ==============  ===============  ===============  ===============

The offsets are SRAM clock arrival less the mean arrival of its writers, over
the 33 SRAMs, at placement parasitics. The stock column is the stage's own
database, the others are the scratch copy. Two earlier runs of the stock
stage gave 9,003 and 11,689 hold buffers, so single counts move by about
1,300 with the tree's random choices. The variant aimed at the earliest
writer needed 3,596 setup buffers to keep its write paths, and left no setup
slack, so the mean is the better aim.

The early taps then went through both route stages in scratch:

================================  ==================  ==================
route stages, SS and FF           stock tree          early taps
================================  ==================  ==================
hold buffers, clocks on M3 to M7  19,694              12,043
hold buffers, clocks on M5 to M7  15,748              9,742
worst setup slack, M5 to M7       +16.7 ps            +30.6 ps
worst hold slack, M5 to M7        +8.8 ps             +8.1 ps
standard-cell area, M5 to M7      8,812 um2           8,273 um2
routed, extracted: setup slack    +36.0 ps            +51.1 ps
routed, extracted: hold slack     +7.6 ps             +6.5 ps
router DRC                        72                  72
================================  ==================  ==================

The router's 72 violations are the same macro abutments in both, so the tap
buffers and their nets routed clean.

With the taps, hold repair after global route still adds about 5,900
buffers, and 69% of their chains end at the memory interfaces' write data
registers (``alpha_data_q``), whose data comes from the tile. There the
tile's clock pin leads the registers by about 185 ps at FF, and the tile's
clock to output at FF is 156 ps (stock tree, global route, clocks on M3 to
M7):

.. code-block:: text

   241.2 ^ g_lane[3].u_tile/clk (banjul_tile)
   397.4 v g_lane[3].u_tile/alpha_wr_data[62] (banjul_tile)
   410.7 v g_lane[3].u_mem_if.alpha_data_q[62]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   426.0 ^ g_lane[3].u_mem_if.alpha_data_q[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -11.2   slack (VIOLATED)

Recommended change
~~~~~~~~~~~~~~~~~~

In ``flow/top_cts.tcl``: take the 33 SRAM clock pins off before the tree,
and after it give each group of SRAMs its own BUFx12f, tapped about 40 ps
ahead of the mean of the group's writers at FF, as in the ``early`` try. Then
place, read the constraints again and repair as now. At the clock tree this
cut the hold buffers from 10,584 to 3,834 and the standard-cell area by 579
um2 (7%), with setup still met. After global route the design kept 6,006
fewer hold buffers and 539 um2 less. The next cause to take on is the tile's
clock lead ahead of the write data registers.

What is left open
-----------------

- The 72 router violations at macro abutments need a floorplan change. The
  routed database is not clean and has not been through sign-off.
- The route stages have not been run through make, and CI does not run them.
- The early taps were measured in scratch only, up to detailed route and
  extraction in the stages' own steps. The SRAM views exist at the
  typical corner alone, so every SRAM figure here is an estimate.
- Hold repair after global route is the largest source of hold buffers in
  both trees, and we have not found why it uses several buffers on each end
  that misses by only a few picoseconds.
