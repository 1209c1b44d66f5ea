What limits the top's static drop
=================================

Release 1.3's top read a static drop of 1.9656% on VDD (13.8 mV at
``g_lane[2].u_tile``, (138.228, 385.02)) and 1.9449% on VSS (13.6 mV at
``g_lane[3].u_tile``, (138.036, 493.02)) in run ``make-signoff-13``. About
three quarters of either figure lies in the tiles' own M5 supply pins. The IR
check draws each pin's current at the pin's middle, and the rail's M6 straps
land on the pin 1.7 to 3.7 um away on either side, so 2.0 mA runs that far
along a 0.12 um wire. The mesh from M7 up and the feed points add 1.6 mV.
We propose to move the M6 pair onto the tiles' pin middles, which should
take the tiles from 13.7 to about 7 mV and leave the top's own cell rails as
the limit, near 1.3 to 1.6%.

Files and method
----------------

The figures marked "file" are read from the IR check of ``make-signoff-13``
(commit ``02b98db``). For each rail its folder holds the voltage at every
instance, the current in every wire piece and via of the grid, and the
session's settings (supply, instance powers, layer resistances and the
1,122 VDD and 1,176 VSS feed points). The current file gives no resistance,
so the split over the layers is our own estimate from a network that we
built from the same layout and settings. Run ``top-ir-note`` made it with
``make ir-split`` on a copy of that build's sign-off folder and its top layout
(``build/eco_top/final.odb``, from which sign-off's ``final.def`` was
written), in 9 minutes 46 seconds for both rails and four variants each.

#. The router's grid analysis, given the check's resistances, powers and
   feed points, writes each rail's grid as a SPICE deck (1,675,020 resistors
   for VDD, 1,688,148 for VSS).
#. The router spreads a macro's current along its pins, where the check
   draws it at one node in the middle of each pin shape. At every tile pin
   the check's current file has two M5 pieces that meet at the middle with
   no via, and their currents sum to the pin's share. Its voltage file gives
   one voltage per macro. ``scripts/ir_split.py`` therefore gathers each
   pin's current at the pin's middle, ties the middles of one macro
   together and solves the deck in ngspice.
#. Each resistor's share of the drop at the worst point is R·I·i, where I
   is its current in the solution and i its current when that point alone
   draws a unit current. By Tellegen's theorem the shares sum to the drop,
   so the split does not depend on choosing one path. The script stops if
   the sum misses the drop by more than 0.1%.
#. The drop along the pin is also computed from the file alone, from the
   check's currents in the two pieces at each pin middle and the pin's
   3.858 ohm/um (the kit's 0.463 ohm per square over 0.12 um).

The model reproduces the check at all 41 macros within 0.10 mV on VDD and
0.32 mV on VSS (13.717 against 13.759 mV at lane 2, 13.309 against
13.614 mV at lane 3). At the standard cells it reads up to 2.7 mV more than
the file (``sram_clock_g_lane_5_196128_stage_2_driver``, 11.2 against
8.5 mV), so its cell figures are the weaker ones. The router's own analysis,
with the current spread along the pins, read 1.61% and 1.46%, with its worst
points among the top's cells.

The map
-------

=====================================  ============================  ============================
instances (file)                       VDD                           VSS
=====================================  ============================  ============================
8 tiles                                12.95 to 13.76 mV (lane 2)    12.38 to 13.61 mV (lane 3)
33 SRAMs                               2.34 to 5.84 mV               2.16 to 5.79 mV
top's own cells, worst                 10.12 mV, SRAM clock driver   9.26 mV, SRAM clock driver
                                       of lane 6 at (230.9, 192.5)   of lane 2 at (37.2, 408.8)
=====================================  ============================  ============================

Every tile reads within 0.8 mV of the worst, so the limit is the same in all
eight and does not depend on where a tile sits. Lane 0 (13.74 mV) is as bad
as lane 2 on VDD, and in the model lane 4 is worse than lane 3 on VSS by
0.02 mV.

The split
---------

At the worst tile of each rail, in the model (mV). M4 and below carry at
most 0.001 mV, and the ties between a macro's pin middles 0.002 mV.

===============================  ===============  ===============
resistance                       VDD, lane 2      VSS, lane 3
===============================  ===============  ===============
M9 straps                        0.541            0.730
V8                               0.082            0.062
M8 straps                        0.352            0.300
V7                               0.075            0.063
M7 straps                        0.596            0.470
V6                               0.256            0.263
M6 straps                        0.831            1.188
V5 (two bar cuts a crossing)     0.609            0.636
top's M5 straps                  0.004            0.003
tile M5 pins                     10.370 (75.6%)   9.593 (72.1%)
total                            13.717           13.309
===============================  ===============  ===============

The current comes down an M9 strap from the feed points, through V8 into
the M8 mesh, V7 into an M7 strap, V6 into the M6 strap that crosses the
tile, and V5 into the pin. M7 to M9 with V7 and V8 hold 1.65 mV on VDD and
1.63 mV on VSS, and the M6 straps with V5 and V6 another 1.70 and 2.09 mV.
The feed points are ideal in the check, so more bumps can gain no more than
part of M9's 0.54 and 0.73 mV.

The pin stretch comes from the geometry, and it is the same in every tile:

* A tile has 18 VDD and 18 VSS pins on M5, 0.12 um wide, 5.4 um apart,
  running the height of the tile. The check draws the tile's 36.16 mA
  (25.3 mW at 0.7 V) as 2.0 mA at the middle of each pin, 48.06 um above
  the tile's origin.
* The M6 straps of both rails repeat every 5.4 um, and the tile rows lie
  108 um apart, so every tile's middle row sits at the same place in the M6
  pitch. It lies 2.124 um below a VDD strap and 3.276 um above the next, and
  1.740 um below a VSS strap and 3.660 um above the next.
* From the file's currents, the drop from the middle to the better fed
  landing is 10.05 to 10.75 mV on the 18 VDD pins of lane 2 (up to 0.85 mA
  over 3.276 um), and 9.69 to 10.30 mV on the VSS pins of lane 3. This
  agrees with the model's 10.37 and 9.59 mV.

The tile's own check feeds these pins as ideal supplies along their whole
length (0.33% in the tile), so the stretch is counted at the top alone.

The fix for the next grid
-------------------------

Move the M6 pair so that it straddles the tiles' pin middles, with the VSS
strap 0.192 um below the middle and the VDD strap 0.192 um above it. The
offset of the M6 straps in ``flow/top_pdn.tcl`` goes from 1.2 to 4.668 um.
The DEF puts the first VSS strap's centre at the core's edge plus the
offset (3.36 um now). Counted from the die's origin in the 5.4 um pitch, the
new offset brings it to 1.428 um, where the tiles' middles lie at 1.62 um.
Width, pitch and vias stay as they are.

We estimated the gain by moving each tile pin's sink in the model to the
deck node nearest 0.192 um from its landing (the nodes lie 0.24 um apart
along a pin). The other changes were made the same way on the same model:

==========================================  ==============  ==============  ==============  ==============
change (model)                              VDD, lane 2     VDD, worst      VSS, lane 3     VSS, worst
==========================================  ==============  ==============  ==============  ==============
none                                        13.717 mV       13.717 mV       13.309 mV       13.328 mV
                                                            (1.96%)                         (1.90%)
M6 pair on the tiles' pin middles           6.693 mV        11.216 mV       7.618 mV        10.187 mV
                                                            (1.60%, cell)                   (1.46%, cell)
each sink on its landing (a bound)          5.459 mV        11.216 mV       5.859 mV        10.187 mV
tile M5 pins at half the resistance         8.399 mV        11.216 mV       8.360 mV        10.187 mV
M7 to M9, V7, V8 at half the resistance     12.869 mV       12.869 mV       12.477 mV       12.494 mV
                                                            (1.84%)                         (1.78%)
==========================================  ==============  ==============  ==============  ==============

With the M6 pair moved, the tiles fall to about half and the top's own
cells limit the drop. The variant leaves those cells as they are, so on the
file's cells the top would read 1.45% on VDD and 1.32% on VSS, and on the
model's 1.60% and 1.46%. That is a gain of 0.36 to 0.52 points on VDD and
0.49 to 0.62 points on VSS. Tile pins twice as wide, or twice as many, would
gain 5.0 to 5.3 mV at the tiles, but they are the tile's change and cost its
M5 tracks. A mesh of half the resistance from M7 up gains only 0.83 to
0.85 mV. An extra M6 pair over each tile's middle row alone should gain
about as much as the shift without moving the rest of the M6 grid, but it
was not modelled.

At the top's worst cells the drop lies in their own rails. Split the same
way (``scripts/ir_split.py --at``), the model puts 5.15 mV of the lane 6 SRAM
clock driver's 10.66 mV on M2, 3.76 mV on M1, 1.09 mV in V2 to V4 and
0.64 mV from M5 up. On VSS, at a hold buffer beside
the lane 2 driver, 4.43 mV of 9.65 mV lies on M2 and 3.56 mV on M1.

Against the budget
------------------

The static drop budget is 3% per rail, 0.6% in the tile and 2.4% at the top.
Release 1.3 was judged against the former shares (1.0% and 2.0%) and meets
the new ones too.

=========================  ====  ================  ================  ================  ================
grade                      rail  tile              top               sum               left of 3%
=========================  ====  ================  ================  ================  ================
1200 MHz, release 1.3      VDD   0.33% (2.29 mV)   1.97% (13.76 mV)  2.29%             0.71 points
(``make-signoff-13``)      VSS   0.32% (2.22 mV)   1.94% (13.61 mV)  2.26%             0.74 points
1300 MHz, release 2.0      VDD   release 2.0 run   release 2.0 run   release 2.0 run   release 2.0 run
\                          VSS   release 2.0 run   release 2.0 run   release 2.0 run   release 2.0 run
=========================  ====  ================  ================  ================  ================

The static drop scales with the power. If every power rises with the clock
at 1300 MHz (by 8.3%, and the SRAMs' added power from 2.0 to 2.17 mW), the
top would read about 2.13% on VDD before the grid change. This is an
estimate, not a run.

Not checked
-----------

* The moved M6 grid was not built, routed or signed off. Its effect on M6
  routing and on DRC is unknown, and the variant moves the sinks rather
  than the straps, so the straps' other crossings are left out.
* The split is of our model, not of the check's own network. The model's
  macros agree with the file within 0.32 mV, and its cells read up to
  2.7 mV high, which is why the post-change figure is given as a range.
* The check ties a macro's pin middles with a resistance that its files do
  not state. The model takes 1 mOhm.
* Every figure rests on the SRAMs' typical-only views and the
  specification's macro power, so all of them are estimates.
* The 1300 MHz figures wait for release 2.0's run.
