Hand-off read back
==================

Run ``handoff-check-1``: ``make handoff`` and then ``make handoff-check``, at
2 threads, on the final top of commit ``63b995f``. Nothing that the layout
reads has changed from that commit up to ``e67f30c``, on which this record
was written, and the final DEF is byte for byte the one that
``make-signoff-3`` signed off (run ``top-signoff4``).

Writing the views
-----------------

The build's stage stamps were written at 4 threads, and the thread count is
a setting of every layout stage, so at 2 threads make wanted to rerun both
levels from the floorplan. We did not let it. The hand-off ran with the
final database and the tile's views held as they were by make's ``-o``:

.. code-block:: text

   make handoff THREADS=2 -o build/banjul_det/final.odb -o build/banjul_det/final.def \
     -o build/banjul_det/final.v -o build/banjul_det/final.gds -o build/banjul_tile/banjul_tile.lef \
     -o build/banjul_tile/banjul_tile_ss.lib -o build/banjul_tile/banjul_tile_ff.lib

Only the hand-off stages ran, in 53 s. All eight views came out byte for
byte as the ones that ``make-signoff-3`` wrote at 4 threads. The clip and
the outline check printed:

.. code-block:: text

   clipped 20 obstructions to the 2 rectangles of the outline
   PASS 40 obstructions and 405 pin shapes lie inside the die outline (2 rectangles)

Reading them back
-----------------

``make handoff-check`` reads each view in a router session of its own and
then judges all of them together (``scripts/handoff_check.py``).

* The LEF is read after the technology LEF alone, for the macro's size,
  every pin with its shapes and the obstructions.
* Each Liberty file is read alone by ``read_liberty``. Its pins and timing
  arcs as the router lists them are compared with the file's own text,
  whose tables the check then evaluates at 20 ps on every input and at the
  constraints' loads on the outputs.
* The netlist is read by ``read_verilog`` and linked by ``link_design``
  against the kit's cell LEFs and SS Liberty, the three SRAM views and the
  tile's own LEF and SS view.

The judge also reads the die outline and the component and pin counts of
the final DEF, the loads of the resolved functional constraints and the pin
rules of the top's settings. It ends with 1 on a miss and 2 where it cannot
judge. The four sessions and the judge took under 3 s together. The result
stands in ``build/handoff_check/handoff_check.txt``:

.. code-block:: text

   macro banjul_det class BLOCK size 387.936 x 652.320 um
   die outline (0 0) (0 652.32) (193.968 652.32) (193.968 326.16) (387.936 326.16) (387.936 0)
   side     layer   pins   from (um)   to (um)  groups
   south    M5        50     126.444   167.916  out_llr out_ready out_valid
   west     M4       260       2.220   110.124  clk in_cfg in_data in_ready in_valid in_zone rst_n scan_en scan_in scan_out
   supply VDD POWER 47 straps on M9, 2.0 um wide, x 10.160 to 378.160 um every 8.0 um
   supply VSS GROUND 48 straps on M9, 2.0 um wide, x 6.160 to 382.160 um every 8.0 um
   notch area 63264.6 um2, covered by obstructions 0.000 um2
   linked banjul_det: 313057 instances (79064 with Liberty, 233993 physical only), 310 ports; blocks:
     fakeram7_64x256 24, fakeram7_128x64 8, banjul_tile 8, fakeram_256x64 1
   final DEF: 313057 components, 312 pins
   handoff-check: PASS, 0 misses

The LEF's size is the DEF's bounding box, and the notch holds no
obstruction and no pin. The 40 obstructions are the two rectangles of the L
on each of 20 layers. Every signal pin lies on the edge that the settings
give it, on M4 in the west and on M5 in the south. The LEF, both Liberty
files and the linked netlist list the same 310 pins (188 in, 122 out) with
the same directions. The netlist links with no unresolved cell. The
233,993 instances without Liberty are fill, decap and tap cells, none with a
signal pin, and the instance count equals the DEF's.

Arcs
----

Each figure is the worst of rise and fall at 20 ps input transition, in ps.
Setup and hold are the largest requirements at the pin, clock to output the
latest and earliest arrival, all counted from the clock edge at ``clk``
with the top's tree inside. The worst lines cover the stream ports
(``in_*``, ``out_*``). The SRAM arcs rest on typical-only views, so every
figure of this table that passes through an SRAM, the minimum period among
them, is an estimate.

============================  ==========================  ==========================
figure                        SS (0.63 V, 100 C)          FF (0.77 V, 0 C)
============================  ==========================  ==========================
clock tree at ``clk``         411.1 to 644.8              263.2 to 405.8
minimum period                782.6                       479.8
worst setup                   -184.7 (``in_data[67]``)    -141.8 (``in_valid``)
setup of ``out_ready``        -323.4                      -226.5
worst hold                    492.2 (``in_valid``)        317.4 (``out_ready``)
latest clock to output        811.9 (``in_ready``)        489.8 (``out_valid``)
earliest clock to output      715.3 (``out_llr[31]``)     439.2 (``out_llr[1]``)
``rst_n`` setup and hold      -504.8 and 634.3            -310.3 and 392.1
latest to ``scan_out``        1,420.9                     813.4
============================  ==========================  ==========================

The flat timing of the same layout (run ``flat-timing-3``, Flat timing
across the tile boundary) read, in functional mode:

=================  =================================  =================================
figure (ps)        SS                                 FF
=================  =================================  =================================
worst setup        +18.53, ``out_ready`` to           +195.12, ``out_ready`` to
                   ``u_hub.u_merger.port_full``       ``u_hub.u_merger.skid_full``
worst hold         +23.15, inside lane 3's tile       +7.03, inside lane 3's tile
=================  =================================  =================================

The arcs are requirements at the pins, and the flat figures are slacks, so
they meet only through the budgets. To see that they agree, we timed the
two port paths at SS in a scratch router session on the final database,
with the functional constraints read as sign-off reads them. There the
input delay counts from the reference register's late clock (632.7 ps), and
the constraints' BUFx2 driver adds 59.9 ps on ``out_ready``, whose 20 fF
``out_*`` load gives it a 135 ps edge, and 2.4 ps on ``in_data[67]``. The
model's arc at those edges then gives the slack as
``833 - 25 - 632.7 - budget - driver - setup``:

=================  =============  ===========  ===================  =================
port               setup arc      predicted    router on the        flat timing
                   at the edges   from model   final database       (flat-timing-3)
=================  =============  ===========  ===================  =================
``out_ready``      -314.7         +10.1        +17.5                +18.53
``in_data[67]``    -188.8         +31.7        +39.3                -
=================  =============  ===========  ===================  =================

At SS the model reads about 7.5 ps more pessimistic than the full timing on
both paths. We did not trace the difference, and we did not work the hold
arcs or the FF corner through in the same way.

Two groups of arcs are not what the block's constraints time. ``rst_n``
carries setup and hold arcs from the synchronizer's clear and set pins,
which the constraints bound only by a maximum delay from the pin and exclude
from hold. The scan outputs carry clock-to-output arcs over the long chains,
up to 1,420.9 ps at SS, which the functional constraints exclude from setup.
The models keep the exceptions that name only a start point (the scan
inputs have no setup arcs) and lose those that name an end point, so both
groups stand in them. The integration notes tell the chip team how to treat
them.

Seen to fail
------------

``make handoff-check-test`` writes four broken copies of the hand-off under
``build/handoff_check/cases``, each of the real views with one change, and
runs the whole check on each:

================  ======================================================  ======  ==============================
case              change                                                  status  refused by
================  ======================================================  ======  ==============================
``pin_removed``   ``in_zone[3]`` cut out of the FF Liberty                1       pins, router against text, SS
                                                                                  against FF
``wider``         LEF ``SIZE`` one site wider, 387.990 um                 1       size, outline check
``unknown_cell``  one buffer of the netlist renamed to a cell that no     1       link
                  library holds
``no_netlist``    the netlist left out                                    2       missing view
================  ======================================================  ======  ==============================

.. code-block:: text

   miss: handoff-liberty-ff-read the router and the text of banjul_det_ff.lib disagree on pins: [('in_zone[3]', ('input', False))]
   miss: handoff-liberty-corners the SS and FF models differ in 2 arcs, such as ('clk', 'in_zone[3]', 'hold')
   miss: handoff-pins the FF Liberty lacks 1 pins of the LEF: in_zone[3]
   handoff-check: FAIL, 3 misses

The router still lists ``in_zone[3]`` in the first case, from the bus's
declared width, and that is why the check compares the router's reading
with the file's text.

Not read or not checked
-----------------------

- The GDS, the SPEF and both resolved constraint files, except for the
  functional file's loads, are not read back.
- The netlist is linked at SS only, and its timing is not run.
- The arc figures are taken at one input transition (20 ps) and the
  constraints' loads. The check lists them but holds them to no limit.
- The hold arcs and the FF corner were not compared with the full timing
  path by path.
- ``make handoff-check`` is neither in ``make signoff`` nor in CI, which has
  no hand-off to read.

Run handoff-check-2
-------------------

Run ``handoff-check-2`` is the read-back of the hand-off of
``make-signoff-4``: ``make signoff`` from a clean clone of commit
``147e607`` at 4 threads, which now runs ``make handoff`` and
``make handoff-check`` as steps of its own after the sign-off of both
levels. The views were written from that run's final top, and the clip and
the outline check printed the same two lines as in run ``handoff-check-1``.
The check passed in 2 s:

.. code-block:: text

   macro banjul_det class BLOCK size 387.936 x 652.320 um
   signal pins 310
   obstructions 40 rectangles on 20 layers: Active Gate LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad RVTN RVTP SLVTN SLVTP nwell pwell
   notch area 63264.6 um2, covered by obstructions 0.000 um2
   library banjul_det_ss, cell banjul_det, 0.63 V, 100.0 C, 310 pins (188 in, 122 out), 548 arcs
   library banjul_det_ff, cell banjul_det, 0.77 V, 0.0 C, 310 pins (188 in, 122 out), 548 arcs
   linked banjul_det: 303283 instances (59541 with Liberty, 243742 physical only), 310 ports; blocks: fakeram7_64x256 24, fakeram7_128x64 8, banjul_tile 8, fakeram_256x64 1
   final DEF: 303283 components, 312 pins
   handoff-check: PASS, 0 misses

The outline, the pins and the supply straps are those of run
``handoff-check-1``. What changed with the designed top clock is the
netlist and the clock pin of the models:

==================================  ====================  ====================
figure                              handoff-check-1       handoff-check-2
==================================  ====================  ====================
size (um)                           387.936 x 652.320     387.936 x 652.320
signal pins, LEF, both models and   310 (188 in, 122      310 (188 in, 122
netlist                             out)                  out)
notch covered by obstructions       0 um2                 0 um2
instances linked, the DEF's count   313,057               303,283
with Liberty                        79,064                59,541
physical only                       233,993               243,742
clock tree at ``clk``, SS (ps)      411.1 to 644.8        476.1 to 622.9
clock tree at ``clk``, FF (ps)      263.2 to 405.8        314.7 to 406.4
==================================  ====================  ====================

The 243,742 instances without Liberty are the 225,530 fill and decap
cells, 15,280 row-end cells and 2,932 tap cells that the cell classes of
the same run count in the final DEF, none with a signal pin.

The worst arcs of the stream ports, at 20 ps on every input and the
constraints' loads, stand below beside the flat timing step of the same
run in functional mode. Arcs are in ps from the clock edge at ``clk``, and
every figure that passes through an SRAM is an estimate.

==========================  ============================  ============================
figure                      SS (0.63 V, 100 C)            FF (0.77 V, 0 C)
==========================  ============================  ============================
minimum period              754.3                         453.3
worst setup                 -158.1 (``in_valid``)         -141.8 (``in_valid``)
setup of ``out_ready``      -296.4                        -209.9
worst hold                  510.6 (``out_ready``)         347.2 (``out_ready``)
latest clock to output      770.4 (``out_valid``)         490.6 (``out_valid``)
earliest clock to output    673.3 (``out_valid``)         429.1 (``out_valid``)
``rst_n`` setup and hold    -496.8 and 599.9              -330.0 and 395.5
latest to ``scan_out``      1,476.2                       859.0
flat timing, worst setup    +19.48, ``out_ready`` to the  +172.20, the same path
                            merger's output clock gate
flat timing, worst hold     +23.11, inside the merger     +2.18, ``scan_in[0]`` into
                                                          lane 0's tile
==========================  ============================  ============================

The models give their largest setup requirement at ``in_valid``, and the
flat timing its worst setup at ``out_ready``. As in the first run, the arcs
are requirements and the flat figures slacks, which meet only through the
budgets and the constraints' drivers. ``out_ready`` has 420 ps of budget
against 330 ps, and its driver sees the 20 fF load of the ``out_*`` ports.
The path-by-path comparison that run ``handoff-check-1`` made at SS was not
repeated on this layout.

``make handoff-check-test`` was not part of ``make-signoff-4`` and was not
run on these views. What the first run did not read or check stays unread
and unchecked here, except that the check now runs within ``make signoff``.

Run handoff-check-3
-------------------

Run ``handoff-check-3`` is the read-back of the hand-off of
``make-signoff-6``: ``make signoff`` from a clean clone of commit
``5d80edb`` at 4 threads, on the floorplan of release 1.1. The clip and the
outline check printed the same two lines as before, and the check passed
in 2 s:

.. code-block:: text

   macro banjul_det class BLOCK size 387.936 x 652.320 um
   south    M5        50      79.404   191.724  out_llr out_ready out_valid
   west     M4       260       2.220   110.124  clk in_cfg in_data in_ready in_valid in_zone rst_n scan_en scan_in scan_out
   obstructions 40 rectangles on 20 layers: Active Gate LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad RVTN RVTP SLVTN SLVTP nwell pwell
   notch area 63264.6 um2, covered by obstructions 0.000 um2
   library banjul_det_ss, cell banjul_det, 0.63 V, 100.0 C, 310 pins (188 in, 122 out), 548 arcs
   library banjul_det_ff, cell banjul_det, 0.77 V, 0.0 C, 310 pins (188 in, 122 out), 548 arcs
   linked banjul_det: 275620 instances (41190 with Liberty, 234430 physical only), 310 ports; blocks: fakeram7_64x256 24, fakeram7_128x64 8, banjul_tile 8, fakeram_256x64 1
   final DEF: 275620 components, 312 pins
   handoff-check: PASS, 0 misses

The size, the outline, the obstructions, the supply straps and the list of
310 pins with their edges and layers are those of run ``handoff-check-2``.
The pins' places are not. The south group now spans 79.404 to 191.724 um
against 126.444 to 167.916 um, and a comparison of the two LEF files by pin
name (this run's against that of ``make-signoff-5``, whose layout is that
of ``make-signoff-4``) found 189 of the 310 signal pins moved along
their edge: all 50 ``out_*`` pins, 101 ``in_data`` bits, 27 scan pins, the
other ``in_*`` pins, ``rst_n`` and ``scan_en``. ``clk`` stays at
y = 48.3 um. The check itself compares the views with each other and with
the DEF, not with an earlier release, so it passes on moved pins.

==================================  ====================  ====================
figure                              handoff-check-2       handoff-check-3
==================================  ====================  ====================
size (um)                           387.936 x 652.320     387.936 x 652.320
signal pins, LEF, both models and   310 (188 in, 122      310 (188 in, 122
netlist                             out)                  out)
south pins, centres (um)            126.444 to 167.916    79.404 to 191.724
notch covered by obstructions       0 um2                 0 um2
instances linked, the DEF's count   303,283               275,620
with Liberty                        59,541                41,190
physical only                       243,742               234,430
clock tree at ``clk``, SS (ps)      476.1 to 622.9        461.6 to 622.8
clock tree at ``clk``, FF (ps)      314.7 to 406.4        311.8 to 415.6
==================================  ====================  ====================

The 41,190 instances with Liberty are the top's 41,149 own cells, less
taps and row ends, and its 41 macros. The 234,430 without are the 213,663
fill and decap cells, 17,464 row-end cells and 3,303 tap cells that the
cell classes of the same run count in the final DEF.

The worst arcs of the stream ports, at 20 ps on every input and the
constraints' loads, stand below beside the flat timing step of the same
run in functional mode. Arcs are in ps from the clock edge at ``clk``, and
every figure that passes through an SRAM is an estimate.

==========================  ============================  ============================
figure                      SS (0.63 V, 100 C)            FF (0.77 V, 0 C)
==========================  ============================  ============================
minimum period              745.3                         438.7
worst setup                 -108.7 (``in_valid``)         -123.3 (``in_valid``)
setup of ``out_ready``      -281.0                        -208.1
worst hold                  435.5 (``in_zone[5]``)        314.3 (``out_ready``)
latest clock to output      762.6 (``out_llr[9]``)        483.8 (``out_llr[9]``)
earliest clock to output    632.8 (``out_llr[41]``)       419.7 (``out_llr[41]``)
``rst_n`` setup and hold    -431.6 and 535.9              -299.0 and 368.3
latest to ``scan_out``      1,434.7                       851.2
flat timing, worst setup    +16.66, ``in_valid`` to the   +183.34, ``out_ready`` to
                            input buffer's head           the merger's output clock
                                                          gate
flat timing, worst hold     +18.49, inside lane 1's tile  +2.95, the merger's skid
                                                          register to its port
                                                          register
==========================  ============================  ============================

The minimum period of each model covers the top's own paths only. The
tile's models in the same build state 819.6 ps at SS and 480.6 ps at FF at
the tile's clock pin, more than the top's models, and the sign-off command
checks the tile's figure at every tile instance (13.4 ps to spare at SS).
The top's models do not carry it, and the check does not compare the two.

``make handoff-check-test`` was not part of ``make-signoff-6`` and was not
run on these views. The path-by-path comparison of run ``handoff-check-1``
was not repeated, and what the first run did not read or check stays
unread and unchecked here.

Run handoff-check-4
-------------------

Run ``handoff-check-4`` is ``make handoff`` and ``make handoff-check`` at 4
threads on the layout of release 1.1, with the step that gives each model
the larger of its own minimum period and the tile view's
(``flow/model_period.py``). The tile is that of ``make-signoff-7`` and the
top was rebuilt from its floorplan (run ``tile-lead-1``,
runs/clock_tree.rst). The step printed:

.. code-block:: text

   model-period: banjul_det_ss.lib.new states 819.6 ps from the tile's view (own paths 745.3 ps, tile 819.6 ps)
   model-period: banjul_det_ff.lib.new states 480.6 ps from the tile's view (own paths 438.7 ps, tile 480.6 ps)

The own figures are those of run ``handoff-check-3``. The check now reads
the minimum period of each model and of the tile's view at the same corner,
and passed:

.. code-block:: text

   === minimum period
   SS: the model states 819.6 ps at clk, the tile's view 819.6 ps at clk (build/banjul_tile/banjul_tile_ss.lib)
   FF: the model states 480.6 ps at clk, the tile's view 480.6 ps at clk (build/banjul_tile/banjul_tile_ff.lib)
   handoff-check: PASS, 0 misses

Every other line of the result is that of run ``handoff-check-3``.
``make handoff-check-test`` passed on these views, with a fifth case,
``period_short``, the SS model with its minimum period set back to 745.3 ps:

.. code-block:: text

   miss: handoff-period-ss the SS model states a minimum period of 745.3 ps, under the tile's 819.6 ps
   handoff-check: FAIL, 1 misses

It first runs ``make handoff-period-test``, which needs no build and is a
step of CI. There a small model stating 745.3 ps against a small tile view
stating 819.6 ps ends with 1, a model that states no minimum period with 2,
and the flow's step lifts the first to 819.6 ps, which then passes.
``make handoff-check-test`` itself is still not a step of CI or of ``make
signoff``. The minimum period rests on the SRAMs' typical-only views, at
the top and inside the tile, and is an estimate.
