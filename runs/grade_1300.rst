The 1300 MHz grade
==================

Release 2.0 adds a 1300 MHz grade (769 ps) to the same block on new base
layers. Before any change we timed release 1.3's signed layout at 769 ps,
and sorted what fails into the design's path classes. The runs below are
in order; the table of every run is in runs/runs.rst.

grade-baseline: release 1.3 at 769 ps
-------------------------------------

Run ``grade-baseline`` judged the layouts of release 1.3 (commit 02b98db,
the tile and top of ``make-signoff-13``) with the 1300 limits: ``signoff run
--only timing`` at each level, with configurations that named release 1.3's
layout files and the functional mode's period at 769 ps, and ``make
flat-timing`` at ``CLOCK_PERIOD_PS=769`` on the sign-off runs' netlists and
parasitics. The sign-off extraction served all three. ``make path-classes``
then listed every endpoint under +30 ps of setup at SS and under +10 ps of
hold at FF, and sorted them by ``scripts/path_classes.py``.

Sign-off's timing group at 769 ps::

  tile  FAIL slack  setup/func/SS: -0.040732 ns, backward_restart[3] to
                    u_combiner.group_1[1][62]; 543 of 8694 endpoints miss
  top   FAIL slack  setup/func/SS: -0.046287 ns, out_ready to
                    u_hub.u_merger.port_full; 103 of 25952 endpoints miss
                    min_period/func/SS: -0.04708 ns, g_lane[0].u_tile/clk
  both  PASS parasitics, electrical, corners

Flat timing (``make flat-timing``): SS func -45.80 ps (4,551 endpoints),
FF func +114.34 / hold +4.92 ps, SS and FF shift pass (setup +6,004.79 ps,
hold +23.02 ps). Hold does not depend on the period, so it is release 1.3's.

Classes, setup at SS: the worst slack in ps, and the endpoints under 0 of
those under +30 ps:

==============  =====================  =====================  ========================
class           tile                   top                    flat, eight tiles
==============  =====================  =====================  ========================
loops           +9.90 (0 of 27)        -                      +9.90 (0 of 216)
ACS control     -20.58 (101 of 259)    -                      -20.58 (808 of 2,072)
BMU             -40.83 (313 of 371)    -                      -40.83 (2,504 of 2,968)
LLR combiner    -40.77 (142 of 151)    -                      -40.77 (1,136 of 1,208)
tile ports      over +30               over +30               over +30
top ports       -                      -45.80 (103 of 197)    -45.80 (103 of 197)
SRAM paths      -                      over +30               over +30
spine           -                      over +30               over +30
scan (shift)    pass                   pass                   +6,004.79
==============  =====================  =====================  ========================

A second timing of the top (``grade-baseline``, ``--only sdc,slack``) had
the LLR stream's 20 fF load on the output ports alone, not on
``out_ready``: sign-off's ``sdc`` check passed all 20 items, and
``out_ready`` left the worst paths (the worst became ``in_valid``,
-45.6 ps).

Hold at FF is unchanged: the SRAM inputs keep +4.92 ps (313 inputs under
+10 ps, estimate), the tile's port registers +7.77 ps, the top's port
registers +8.63 ps.

The worst path of each failing class, read in full:

* BMU, ``u_acquisition_feed.bank`` to ``u_acquisition_bmu.error_1[33]``,
  -40.8 ps. The bank select is launched at 232.1 ps and the error register
  is clocked at 193.1 ps: the feed's step gate hangs four buffers down a
  leaf of the tree, and its registers sit two buffers below the gate,
  while the BMU's gate hangs off the first leaf. The select then fans out
  to all lanes through five buffers (127 ps) before the first gate. The
  rest is the distance arithmetic (full adders and a carry tree, 478 ps).
* LLR combiner and ACS control, ``backward_restart[3]`` to
  ``u_combiner.group_1[1][62]`` (-40.8 ps) and to
  ``u_backward_acs.state_metrics[16]`` (-20.6 ps). The same kind of skew:
  the pipe gate's branch is a level deeper than the combiner's and the
  arrays', so the restart and load registers launch 36 to 37 ps after the
  registers that they feed.
* Loops, ``u_acquisition_acs.state_metrics[32]`` to ``[4]``, +9.9 ps: the
  loop keeps about 10 ps at 769 ps, as expected.
* Top ports, ``out_ready`` to ``u_hub.u_merger.port_full`` (-45.8 ps) and
  ``in_valid`` to ``u_hub.u_input_buffer.skid[37]`` (-45.5 ps; 98 of the
  103 missed endpoints are among the input buffer's 224 head and skid data
  registers, whose enables all depend on ``in_valid``).
  The input delay counts from the late mean of the tree (626.5 ps with the
  5% late derate) and the register is clocked early (559.4 ps with the 5%
  early derate), so 67 ps of the period goes to OCV on 590 ps of tree. On
  the ``out_ready`` path two gates take 44 ps and six hold buffers take
  134 ps: the same derates at FF ask about 50 ps of data delay for hold.
  ``in_valid`` drives the enables of all 224 data registers through a
  16-fanout buffer tree (170 ps) before the hold buffers.
* The top's ``min_period`` on each tile's clock pin is the tile's own
  figure (816 ps at SS, from release 1.3's views), so it follows the tile.

Fix by class (decided in the plan, Speed grade 1300):

==============  ==================================================================
class           fix
==============  ==================================================================
BMU             synthesis at 769 ps; clock tree (the feed's bank register moved
                up its branch where it launches late); SLVT by slack
LLR combiner    clock tree (the pipe gate's launchers moved up their branch);
                synthesis at 769 ps; SLVT by slack
ACS control     as the combiner
loops           none needed at SS; SLVT by slack only if the new layout
                takes the margin
top ports       clock tree (shorter top insertion), port registers at their
                pins with the least logic in front of them, SLVT on that logic
SRAM paths,     none needed for setup; hold at the SRAM inputs timed on
spine, scan     sign-off's extraction (below)
==============  ==================================================================

tile-synth-769: synthesis at 769 ps
-----------------------------------

The tile's scanned netlist must start at 62% of its frozen outline
(8,813 um2) within one point. Synthesis at 769 ps with release 1.3's
settings (a layout margin of 5% and SLVT priced at 25% over LVT) gave a
netlist that filled 66.1%. The layout margin and the SLVT price were the
two settings that trade area against slack, so we synthesized with each
pair below and read the area, the share of SLVT and synthesis's own
estimate of the slack (runs by hand into a scratch folder, ``CLOCK_PERIOD_PS
= 769``; scan adds 313 um2 at the floorplan):

==============  ==========  =======  =========  =======  ==============
margin, price   cells       area     scanned    SLVT     estimate
                            um2      share
==============  ==========  =======  =========  =======  ==============
5%, 25%         42,150      5,508.6  66.1%      19.6%    met, 2 ps
2%, 25%         40,335      5,303.1  63.7%      17.7%    met, 0 ps
0, 25%          39,927      5,250.6  63.1%      16.6%    met, 5 ps
1%, 20%         39,747      5,219.5  62.8%      19.0%    met, 3 ps
0, 20%          39,751      5,219.8  62.8%      19.4%    met, 2 ps
2%, 15%         40,070      5,255.8  63.2%      24.6%    met, 0 ps
0, 15%          39,161      5,159.9  62.1%      22.9%    met, 1 ps
==============  ==========  =======  =========  =======  ==============

We took no margin and a price of 15%: the only pair near the middle of
the band, with five points of SLVT left under the limit for the layout.
Release 1.3's tile had 38,865 cells at 833 ps.

tile-1300-1: threshold voltage and the tile's tree
--------------------------------------------------

Scratch copies of the clock-tree stage on one placed tile (``make
place-tile`` at 769 ps, +12.3 ps with ideal clocks, 21.3% SLVT):

=================================================  ========  ======  ======
clock-tree stage                                   WNS at    SLVT    swaps
                                                   the end
=================================================  ========  ======  ======
release 1.3's stage (threshold voltages kept)      -7.9 ps   20.2%   0
repair free to swap threshold voltages             +17.2 ps  48.1%   22,229
SLVT by slack, paths under 15 ps, 200 ends a       +18.9 ps  26.2%   2,822
round
SLVT by slack, paths under 5 ps, 50 ends a round   +14.5 ps  23.1%   1,343
=================================================  ========  ======  ======

The stage now swaps by slack with the last settings (``flow/vt_by_slack.tcl``)
and repairs with threshold voltages kept, and so does the global-route
stage. Two more ideas were tried and dropped:

* Moving a late launching register one buffer up its branch (own script,
  six registers moved): the worst slack went from -7.9 to -13.7 ps. The
  launch-to-capture gap of 37 ps on the worst path was mostly the 5%
  derates on both branches (250.6 ps late against 213.3 ps early), not a
  late leaf, and the moves loaded the upper nets. The tree builder's own
  moves of registers between clock nets (43 of them) already run in
  repair.
* A shorter tree, for a shorter insertion at the top: larger buffers
  (BUFx12f to BUFx24) and root, sink clusters of 30, the tree builder's
  useful skew of 20 ps, and copies of the clock gates. The latency stayed
  at 223 to 244 ps (from 229.8 to 244.0 ps), eight levels deep.

tile-1300-2: the tile at 769 ps
-------------------------------

``make tile-layout`` with the synthesis and SLVT settings above:

===========  ==========  =========  ======  =======
stage        setup WNS   hold WNS   SLVT    cells
===========  ==========  =========  ======  =======
placement    +12.3 ps    (ideal)    21.3%   43,716
clock tree   +14.5 ps    +8.0 ps    23.1%   46,274
global       +8.2 ps     +8.0 ps    22.8%   46,757
route
routed, ECO  +11.4 ps    +8.3 ps    22.8%   46,758
sign-off     +16.7 ps    +8.0 ps    -       -
(769 ps)
===========  ==========  =========  ======  =======

Sign-off's extraction reads setup 5.3 ps better than the router's. The
tile's tree: skew 18.4 and 13.7 ps, mean insertion 218.7 and 127.8 ps at
SS and FF (``make clock-tree``, release 1.3: 203 and 120 ps).

top-1300-1: the top as release 1.3 built it, at 769 ps
------------------------------------------------------

``make top-layout`` at 769 ps around the tile of ``tile-1300-2``, with the
top's scripts as they were (commit ``6dbe226``): placement +43.1 ps with
ideal clocks, the clock tree -13.9 ps, global route -16.0 ps, routed
-7.0 ps after the ECO round, hold +8.4 ps. The one endpoint under 0 was
``out_ready`` into the output register's clock gate, from the flow's path
report::

  end  u_hub.u_merger.u_port_gate.u_icg/ENA  slack -7.0  skew -166.6
       setup 45.1  launch 420.0  logic 21.2  buffer 27.5  wire 3.3  other 67.4

The clock gate sees the clock a gated tree (167 ps) ahead of the
registers, and takes 45 ps of setup, so the 420 ps input budget leaves
about 110 ps for the port's buffer and two gates. Of those, 67 ps went to
the port's driver into 25 fF: the constraints' 20 fF for the LLR stream
were set on every ``out_*`` port, ``out_ready`` included. ``in_valid`` kept
+8.8 ps into the input buffer's head registers, through 150 ps of buffers.
The registers' aim was set by the tiles: 564.5 ps at SS against 515.0 ps
by the top's own registers.

top-1300-2: port paths, spare flops' leaves, SLVT by slack
----------------------------------------------------------

Changes (commits ``1448f4e`` to ``ed8f158``): ``in_valid`` off the data
enables of the input buffer, the 20 fF on the LLR outputs alone, the spare
flops on leaves of their own, a clock slew aim of 45 ps, SLVT by slack at
the clock-tree and global-route stages. The ECO round's verdict had
refused the first pass: its 192 hold buffers took setup from +40.4 to
+25.3 ps, still over the 15 ps margin, which the verdict now allows.

===========  ===========  =========  ======  ==================================
stage        setup WNS    hold WNS   SLVT    note
===========  ===========  =========  ======  ==================================
placement    +90.4 ps     (ideal)    1.2%    +43.1 ps in ``top-1300-1``
clock tree   +8.0 ps      +7.0 ps    1.1%    insertion 576.3 / 318.0 ps, skew
                                             26.0 / 13.1 ps with the spare
                                             flops
global       +25.0 ps     +7.8 ps    1.3%    96 cells swapped to SLVT
route
routed       +40.4 ps     +0.8 ps    1.3%    hold at FF before the ECO round
ECO round    +25.3 ps     +9.4 ps    1.3%    192 hold buffers, 393 nets rerouted
===========  ===========  =========  ======  ==================================

The 168 spare flops hang on nine roots, one a slot, each aimed within
4.4 ps of the registers' aim. The registers' aim is 575.7 ps at SS, set by
the tiles, against 522.7 ps by the top's own registers.

top-trunk-1 to -4: a shorter insertion at the top
-------------------------------------------------

Scratch copies of the top's clock-tree stage on the placement of
``top-1300-2``, each with one change to the trunk; the registers' aim at
the end of the stage, set by the tiles in every case (release 1.3's trunk
as built in ``top-1300-2``: 575.7 ps at SS, 322.1 ps at FF):

=============================================  =========  =========
trunk                                          aim, SS    aim, FF
=============================================  =========  =========
BUFx24 stages in place of BUFx16f              602.6 ps   341.8 ps
BUFx24 stages every 110 um in place of 140     624.2 ps   352.6 ps
BUFx24 stages and tile pin buffers, wires at   584.6 ps   326.0 ps
three times the width
a BUFx16f junction in place of BUFx24          573.7 ps   318.3 ps
wires at three times the width                 552.8 ps   303.1 ps
wires at three times the width, three times    552.9 ps   303.2 ps
the spacing
wires at four times the width                  541.8 ps   294.0 ps
=============================================  =========  =========

Larger buffers load the stage before them more than they speed their own,
and the stages are already near the optimum of a repeated wire; the wires'
resistance is what a wider rule takes off.

top-1300-3 to -5: the wider trunk routed, and the spare plan of release 2.0
----------------------------------------------------------------------------

``make tile-layout top-layout`` in a clean clone (commit ``f9d6c9f``), with
the spare insertion that covers every free row site (108 clusters at the
top, 10 in the tile) and the trunk's wires at four times the width
(``top-1300-3``), then with three (``top-1300-4``) and twice
(``top-1300-5``) on the same tile and the same placement:

==============================  =============  =============  =============
figure                          four times     three times    twice
==============================  =============  =============  =============
registers' mean at the tree     532.7 ps SS    543.2 ps SS    562.9 ps SS
stage
routed, before the ECO round    +48.8 ps,      +26.6 ps,      +13.9 ps,
(setup SS, hold FF)             -5.2 ps        -5.3 ps        +5.4 ps
ECO round                       519 hold       5,696 cells,   115 cells
                                buffers        repair of one
                                               slew miss
after the ECO round             10,964 router  0 markers,     0 markers,
                                markers;       +26.5 ps,      +14.4 ps,
                                refused        +4.3 ps        +10.1 ps
==============================  =============  =============  =============

With the wider trunk the SRAM write data and the input buffer lost hold
at FF before the ECO round (449 of the 456 endpoints under +10 ps were
SRAM inputs and port inputs in ``top-1300-3``), and at four times the
width the round's 519 buffers no longer routed in the column corridors,
where the trunk runs on M5 and M6. At three times the round's repair of a
single slew miss with the router's default margins brought 5,696 buffers,
over the top's cell limit. At twice the layout closed, but ``make
clock-tree`` read the top's register skew at 34.0 ps at SS (31.5 ps
without the spare flops, so the registers' own spread) and the mean
insertion at 604.3 and 400.7 ps, over the bounds of 30 ps and 600/400 ps.
The next runs take three times the width with the ECO round repairing true
limit misses alone, each slot's tree at 10 ps of skew in place of 15, and
the constraints read again once the layout is extracted.

top-1300-6 and -7: each slot's tree at 10 ps
--------------------------------------------

The same clean clone with each slot's tree built to 10 ps of skew in place
of 15, at twice (``top-1300-6``) and three times (``top-1300-7``) the
trunk width, stopped after global route. The tree builder spread the
registers wider, not narrower, and setup fell:

=========================  ===================  ===================
figure                     twice, 15 / 10 ps    three times, 15 /
                                                10 ps
=========================  ===================  ===================
registers' skew at the     19.4 / 23.5 ps       17.4 / 23.4 ps
tree stage, SS
global route, setup SS     +12.3 / +3.1 ps      +25.8 / +10.0 ps
=========================  ===================  ===================

Each slot's tree stays at 15 ps. The registers' routed spread at the top
(31.5 ps in ``top-1300-5``) is left to the run that follows.

top-1300-8: three times the trunk width, the ECO round's repairs held to
their nets
------------------------------------------------------------------------

``make-signoff-14`` (a clean clone at ``9d8735d``, stopped after its top
layout) first brought the ECO round's repair of one slew miss of 0.3 ps to
5,793 cells: the repair, left free on the routed top, buffered 4,637 nets
that it judged long. The round now holds every net but those that miss a
limit (3 buffers on the one net), and reads the constraints again once the
layout is extracted; the same clone's layout then gave:

==============================  ==========================================
stage                           figures
==============================  ==========================================
clock tree                      registers' mean 543.2 ps SS, 291.9 ps FF
routed, before the ECO round    setup +34.0 ps SS, hold -5.3 ps FF
ECO round                       795 hold buffers, 3 limit buffers; setup
                                +17.5 ps, hold +3.6 ps, 0 router markers
SRAM hold on sign-off's         one input under +4.0 ps (+0.33 ps), one
extraction                      buffer; every SRAM input then at least
                                +4.16 ps
clock tree, routed              skew 42.1 ps SS, 30.2 ps FF; mean 609.0 ps
(``make clock-tree``)           SS, 405.8 ps FF
spare check                     1,944 free gates, 4.86% of 40,040 own cells;
                                every cell within 36.88 um, repeaters and
                                hold buffers included
==============================  ==========================================

The wider trunk's gain was the estimates' alone: routed, the registers
came later and spread wider than at twice the width (``top-1300-5``,
604.3 ps and 34.0 ps). The trunk is back at twice the width.

pins-1: the pins of release 1.1 placed from the table
-----------------------------------------------------

``make-signoff-16``'s hand-off check found both LEFs' pins moved against
the tables of release 1.1 that releases 1.2 and 1.3 kept: the pin placer,
with the same bands and orders, placed 361 of the tile's 781 pins and 191
of the top's 312 anew for the new netlists. Both floorplans now put every
signal pin back where the table has it, after the placer
(``flow/pins_from_table.tcl``), and fail on a pin that the table lacks or
that the design lacks. Run ``pins-1`` (``make tile-layout top-layout
handoff handoff-check`` in the clone of ``make-signoff-16``, with the new
floorplans) passed the hand-off check, both LEFs pin for pin as in the
tables::

    PASS lef-pins banjul_det: 312 pins against 312 in tests/cases/lef_pins_banjul_det_1.1.txt
    PASS lef-pins banjul_tile: 781 pins against 781 in tests/cases/lef_pins_banjul_tile_1.1.txt

The pins that the placer had chosen suited the new tile better: with the
tables' pins the tile's setup at 769 ps by the router fell from +17.7 to
+7.1 ps at placement and from +11.2 to +6.4 ps routed; the top's routed
setup after the ECO and SRAM hold stages is +19.9 ps and its hold at FF
+6.4 ps. No sign-off run has judged this layout yet, and the tile's
+15 ps at 1300 MHz, which sign-off gave +17.3 ps with the placer's pins,
may no longer hold.

The pictures below were drawn by ``scripts/layout_picture.py`` from run
``pins-1``: the top's final DEF and the tile's placed DEF, the pins of both
from the tables.

.. image:: banjul_det_2_0_pins1.png
   :alt: final top of run pins-1 (release 2.0's layout at 769 ps, not released), an L of eight tile units with the hub at the bend
   :width: 300

.. image:: banjul_tile_2_0_pins1_place.png
   :alt: placed tile of run pins-1 (release 2.0's tile at 769 ps, not released)
   :width: 300

Closing the tile, the trunk and the port registers
--------------------------------------------------

Runs in the order made, each from the layout of ``pins-1`` with the
change named. Tile figures are the router's setup at SS at 769 ps after
the clock tree, global route and ECO round; sign-off figures are
``signoff run ... --only timing`` on the 1300 MHz configurations.

The tile's worst paths at 769 ps in ``pins-1`` ran from the feeds' bank
registers, the restart and load pipes and the SRAM read registers into the
BMU's first stage and the combiner; the launching registers saw the clock
35 ps after the capturing ones, most of it the derates on about 200 ps of
tree each side, and the bank register drove its lane's 385 selects
through 74 ps of buffers.

==============  ==============================================  ==========================
run             change                                          tile setup at SS (ps)
==============  ==============================================  ==========================
tile-skew-1     tree builder's skew on purpose, 20 ps (limit    +6.2 / +0.3 / +6.4, as
                50 ps)                                          ``pins-1``: no tree with
                                                                skew on purpose kept to
                                                                the limit
tile-skew-2     skew on purpose 40 ps (limit 70 ps)             as above: the trial repair
                                                                found no gain
tile-price-1    repair priced at 15% of area for 1% of          +8.3 / +6.6 / +8.9;
                period, high effort                             sign-off +15.0; 50,824
                                                                cells at global route
tile-price-2    priced at 30%                                   +13.5 / +10.9 / +15.3;
                                                                52,433 cells
tile-bank-1     the bank select in eight register copies        +11.1 / +7.5 / +8.4;
                (RTL), default price                            18.1% SLVT, 46,351 cells
tile-bank-2     and SLVT by slack below 20 ps (was 5)           +16.9 / +17.5 / +21.2;
                                                                22.7% SLVT, 46,390 cells;
                                                                sign-off +30.7, hold
                                                                +7.5 at FF
==============  ==============================================  ==========================

Buying speed with area (``tile-price-1`` and ``-2``) added 4,000 to 5,600
cells to each tile, which with eight tiles breaks the placed-cell target
(5% over release 1.3's 402,296). ``tile-bank-2`` is kept: its function
and logic groups at sign-off (``--only function,logic``) pass, with
coverage and mutants at 100% by the design's own bench, gate simulation,
equivalence and the RTL match. The same tile rebuilt at 4 threads gave the
same DEF as at 6.

The top's trunk had one buffer at each fork driving the three arms, or a
group's three branches, over one net. Routed, that net reached its loads
through shared pieces of unequal length: in ``pins-1`` the arms' first
stages came 258.6, 270.6 and 271.8 ps at SS and the slots' drive points
20 ps apart, which the taps, aimed on the estimates, did not see. Each way
out of a fork now starts at a buffer of its own beside it, so that each
trunk wire has one driver and one load (``flow/top_cts.tcl``, TRUNK).

==============  ==============================================  ==========================
run             change                                          top, routed
==============  ==============================================  ==========================
top-fork-1      forks with a buffer a way (tile of              skew 27.1 / 24.1 ps, mean
                ``tile-price-2``)                               529.2 / 354.0 ps (SS / FF);
                                                                ECO setup +13.7
top-fork-2      the same with ``tile-bank-2``'s tile            skew 25.1 / 24.6, mean
                                                                528.9 / 352.9; tile pins
                                                                343.2 to 353.0 ps; sign-off
                                                                +22.0 setup, +4.6 hold;
                                                                two SRAM leads at FF 17.9
                                                                and 18.7 ps, under 20
top-fork-3      SRAM lead aims 72 / 52 ps (were 65 / 45)        clock tree passes: skew
                                                                24.3 / 25.7, mean 530.3 /
                                                                354.5; sign-off +10.8
                                                                (``out_ready`` to the
                                                                merger's skid flag)
top-ports-1     the 229 registers that take ``in_*`` and        sign-off +23.4 setup, +6.9
                ``out_ready`` clocked 15 / 10 ps ahead, at 4    hold; skew 37.4 / 25.1:
                threads                                         the port registers at
                                                                513 ps, the other
                                                                registers 514.3 to 550.4
top-ports-2     lead 10 / 7 ps; the trunk's nets held to M6     sign-off +32.9 setup, +5.7
                and M7                                          hold; skew 30.4 / 27.3:
                                                                the slots of the arm
                                                                around lane 6 still 8 to
                                                                9 ps late (its first
                                                                wire's end at 67 ps of
                                                                slew, the others' at 50)
top-ports-3     that arm's three slots aimed 8 / 5 ps earlier   clock tree passes: skew
                (``arm_routed_lag``)                            26.3 / 22.8, mean 541.7 /
                                                                362.9, tile pins 355.9 to
                                                                363.9 ps; ECO setup +26.7;
                                                                sign-off +30.9 setup
                                                                (``in_data[68]`` into the
                                                                input buffer), +4.9 hold
                                                                at an SRAM input
==============  ==============================================  ==========================

The router's own evening-out of a routed clock tree was tried once on
``top-ports-2``'s routed top (judged by
skew, run ``top-retune-1``): it kept one round of 929 changes, its own
skew figure stayed at 134 ps, and the registers' spread did not narrow, so
it is not used.

An independent reading of these changes found seven faults (design
review, W1 to W7); the BMU lane's unit bench no longer built after the
copies, and ``make unit-benches`` now runs the datapath unit benches in
CI.
