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

Figures in these notes come from the runs named beside them. Those of the
top are from the layout of release 1.1 at commit ``5d80edb``, built from a
clean clone and signed off in run ``make-signoff-6``, whose hand-off was read
back in run ``handoff-check-3``. In that run the tile passed all 28 of its
sign-off checks and the top all 30. Every step of the project's own passed
except the loop note, whose parser refused a path of the tile's acquisition
loop. The parser was mended in commit ``a1a197d``, which changes nothing
that the layout reads, and the note was then written from the same build
(run ``loop-note-3``).

Views
-----

=======================  ==============================================================
file                     contents
=======================  ==============================================================
banjul_det.gds           layout of the top with the tile's layout merged in
banjul_det.lef           abstract: pins, supply pins on M9, obstructions clipped to the L
banjul_det_ss.lib        timing model at SS, 0.63 V, 100 C (the sign-off corner)
banjul_det_ff.lib        timing model at FF, 0.77 V, 0 C
banjul_det.v             final netlist of the top, tiles and SRAMs as instances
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
``handoff-check-3`` all four views agreed on 310 signal pins (188 in, 122
out), and the netlist linked with no unresolved cell: 275,620 instances,
the DEF's count, of which 41,190 have Liberty and the rest are fill, decap,
tap and row-end cells. ``make handoff-check-test`` shows it failing on broken copies
of the views.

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
``handoff-check-3``). Every layer up to the pad layer is blocked over the
whole L, so no chip wiring may cross the block.

The integrator's placer sees the full ``SIZE`` box. The front end's macro in
the notch must therefore be placed by hand, or with the overlap of the two
boxes allowed, and its halo counted from the L's inner edges.

In the GDS the drawn layers hold nothing in the notch, but the boundary
layer (235/0) carries the bounding box, not the L.

Pins
----

Every signal pin touches the die edge, 0.084 um deep and 0.024 um wide
(run ``handoff-check-3``):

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

The outline, the size and the pin list with each pin's edge and layer are
those of release 1.0, and so are the supply pins and the obstructions. The
places of the signal pins along their edges are not. Compared by name with
the LEF of ``make-signoff-5``, 189 of the 310 pins moved: every ``out_*``
pin, 101 of the ``in_data`` bits, 27 scan pins, every other ``in_*`` pin,
``rst_n`` and ``scan_en``. On the south edge ``out_valid`` and
``out_ready`` now stand at x = 79.4 and 85.6 um and ``out_llr`` at 180.5 to
191.7 um, where all 50 pins stood between 126.4 and 167.9 um. ``clk`` and
the span of the west pins did not move. A chip floorplan made from the
release 1.0 LEF must therefore take the new one.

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

A sparser feed voids the result below, and the top's IR analysis must then
be run again with the chip's own feed points.

======  ==========  =====================================  =====================
level   rail        static drop                            run
======  ==========  =====================================  =====================
top     VDD         1.96% (13.7 mV), at ``g_lane[2]``      ``make-signoff-6``
                    tile (138.2, 385.0) um
top     VSS         1.94% (13.6 mV), at ``g_lane[3]``      ``make-signoff-6``
                    tile (138.0, 493.0) um
tile    VDD         0.27% (1.90 mV), at a clock buffer     ``make-signoff-6``
                    (53.7, 42.4) um
tile    VSS         0.26% (1.83 mV), at a register         ``make-signoff-6``
                    (4.3, 6.5) um
======  ==========  =====================================  =====================

The top passes its 2.0% with 0.04 points to spare on VDD and 0.06 on VSS,
and the tile its 1.0% with room, both at 0.7 V with the workload's power
below. The worst VSS drop rose from 1.80% in release 1.0
(``make-signoff-5``) and moved, with VDD's, from the east column to the
west column's tiles. Because the power counts the SRAMs from their
typical-only views, the drop is an estimate.

Power from the workload
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off power of the top bench's ``workload`` test at the typical corner
in functional mode, run ``make-signoff-6``. Every tile counts with the power
of its own sign-off in the same run.

===============================================  ============
part                                             power (mW)
===============================================  ============
eight tiles, 25.23 mW each                       201.8
33 SRAM macros (estimate)                        169.1
the top's own cells                              43.8
total                                            414.8
===============================================  ============

VDD supplies the whole 414.8 mW, about 0.59 A at 0.7 V, and VSS returns the
same current. The top's own cells draw 9.4 mW less than in release 1.0
(53.2 mW, ``make-signoff-5``), almost all of it combinational (18.4
against 28.3 mW), and the top now holds 12,729 repeaters where it held
31,348. The SRAM share is an estimate, since it comes from the
typical-only views and the power per macro that the specification states.

Clocking
--------

``clk`` is the only clock, 833 ps in functional mode and 10 ns in shift
mode. The top's own distribution is inside the macro, and each tile's tree
inside the tile, so a register is clocked some 550 ps after the edge at the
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
step resizes or buffers the trunk, the chains or the taps. The
specification bounds the register skew, the mean insertion delay and the
lead of each SRAM's clock on the mean of the registers that write it. The
figures below are in ps:

==================================  ==============  ===============  ===============  ==========================
figure                              bound           SS               FF               run
==================================  ==============  ===============  ===============  ==========================
mean register arrival after         -               553.8            374.2            ``make-signoff-6``,
``clk``, the reference of the                                                         sign-off clocks check
port budgets
register arrival, min / mean /      mean 600 at     528.6 / 541.7 /  351.1 / 362.4 /  ``make-signoff-6``,
max (midpoint of early and late)    SS, 400 at FF   555.4            374.8            clock tree check
register skew                       40              26.8             23.7             ``make-signoff-6``,
                                                                                      clock tree check
SRAM clock lead on its writers'     20 to 90        40.8 to 64.5     21.5 to 39.6     ``make-signoff-6``,
mean (33 SRAMs)                                                                       clock tree check
port registers (278), spread        -               3.9              3.7              ``make-signoff-6``,
among themselves                                                                      clock tree check
port registers, furthest from the   41.65           7.1              8.8              ``make-signoff-6``,
mean arrival of all                                                                   sign-off clocks check
clock tree path in the models, at   -               461.6 to 622.8   311.8 to 415.6   ``handoff-check-3``
20 ps on ``clk``
minimum period in the models,       -               819.6            480.6            ``handoff-check-4``
the tile's                                          (estimate)       (estimate)
minimum pulse width in the models,  -               118.1 / 166.8    68.2 / 105.4     ``handoff-check-3``
high / low
==================================  ==============  ===============  ===============  ==========================

Every bound holds at both corners. The SRAM taps aim at 65 ps at SS and
45 ps at FF, and no SRAM lies outside the window. The SRAM figures rest on
typical-only views and are estimates. The sign-off passed on this
distribution with 17.1 ps of setup at SS (``in_valid`` into the input
buffer's head register) and 3.0 ps of hold at FF (the merger's skid
register into its port register). The worst clock slew at a register pin
was 25.0 ps at the typical corner (limit 60 ps).

Each model states the larger of two minimum periods: that of the top's own
paths, 745.3 ps at SS and 438.7 ps at FF, and that of the tile's own view
at the same corner, 819.6 and 480.6 ps (``handoff-check-4``). The tile's
figure is the larger at both corners, so it is the block's fastest clock.
The sign-off's minimum period check met it with 13.4 ps to spare at SS
(``make-signoff-6``).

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
* Loads are 10 fF on every output and 20 fF on ``out_*``, ``out_ready``
  included.
* In shift mode the clock is 10 ns and every port takes 30% of it (3,000 ps).
* Uncertainty is 25 ps for setup and 8 ps for hold, with derates of 5% on
  cells and wires and 10% on the SRAM macros.

Timing models
~~~~~~~~~~~~~

The models count every arc from the clock edge at the ``clk`` pin, with
the tree inside, so at chip level they need no budget. The budgets above
are what the block's own sign-off assumed of its neighbours. The models
cover the functional mode only. Shift-mode timing at chip level comes from
the shift constraints, and the block met them with 5.96 ns of setup slack
at SS (run ``make-signoff-6``).

Two groups of arcs in the models are paths that the block's constraints do
not time, because the models keep only the exceptions that name a start
point alone (run ``handoff-check-3``):

* ``rst_n`` has setup and hold arcs from the synchronizer's asynchronous
  clear and set pins, -431.6 and 535.9 ps at SS. ``rst_n`` is asynchronous
  at chip level and must be excluded from hold there and from setup
  against ``clk``.
* ``scan_out`` has clock-to-output arcs over the chains, up to 1,434.7 ps
  at SS. The scan ports must be excluded from setup in functional mode.

The models' arcs have been compared path by path with the full timing
only on the previous layout (commit ``63b995f``, run ``handoff-check-1``).
There the setup arcs of ``out_ready`` and ``in_data[67]``, with the
constraints' driver and budgets added, gave about 7.5 ps less slack at SS
than the full timing of the same paths. The comparison has not been
repeated on the later layouts of ``make-signoff-4`` and ``make-signoff-6``,
and hold and the FF corner were never compared in that way.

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

A reset returns ``L`` and ``K`` to 4096 and 16, empties the input buffer,
the merger and every pipeline, and starts the step count at 0. It keeps the
configuration store, which holds undefined words after power-up until they
are written.

Scan
----

The block has 72 scan chains of mux-D scan flip-flops, each with its own
``scan_in`` and ``scan_out`` bit. Only the two synchronizer stages are kept
off the chains. Every flip-flop passes its inverted output to the next, and
the inverters between two flip-flops, where the tile's chains have any,
come in pairs, so a chain of odd length delivers its pattern inverted.

==================  =================  =========================
bits                chains             flip-flops a chain
==================  =================  =========================
``8i`` to ``8i+7``  tile ``i``         536 or 537
64 to 71            the top's own      983 or 984
==================  =================  =========================

To shift, ``scan_en`` is held high and ``clk`` runs at 10 ns, the shift
constraints' period, with every port at 30% of it. ``scan_en`` also holds
every clock gate open. The longest chain takes 984 cycles to load or
unload. In run ``make-signoff-6`` the project's scan shift check shifted a
random pattern through all 72 chains of the netlist after the ECO stage
for 1,048 cycles while driving every other input at random, ``rst_n``
included, and every chain delivered it. In functional mode ``scan_en`` must be held low,
and then no register takes ``scan_in``. No test patterns come with the
hand-off.

A scan shift also shifts the registers that drive the SRAM enables, so
every SRAM, the configuration store among them, can be written at random
during the shift. After a scan shift the store must be written again, and
the block reset, before functional use.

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
