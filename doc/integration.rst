banjul-det integration notes
============================

banjul-det is delivered as one hard macro, ``banjul_det``, with the eight
tiles, the 33 SRAM macros and the hub inside it. Its outline is an L: the
north-east quarter of the bounding box is left free for the front end's
macro. ``make handoff`` writes the views below into ``build/handoff/`` from
the top's final stage. The hand-off carries no sign-off of its own, so we
take a set of views as valid only where ``make signoff`` has passed on the
same commit.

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
  built, and written out again with ``write_sdc``. The files hold plain SDC, and the
  port delays name the reference clock pin that those procedures chose.

The netlist instantiates ``banjul_tile`` eight times. The tile's own
netlist, parasitics and views are not part of this hand-off, so a flat
simulation or a flat timing run needs them from the tile's build.

The L outline
-------------

The die is the L of the floorplan (banjul-det specification, section
Floorplan): two columns of slots, with the quarter above the middle of the
height and east of the middle of the width left out. LEF gives a block its
bounding box (``SIZE``) and no other outline. A rectilinear outline can only
be stated by obstructions on a layer of type ``OVERLAP``, and the ASAP7
technology LEF has that layer commented out. With this kit the LEF
therefore cannot state the L. We make sure instead that nothing of the
macro lies in the notch:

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

The integrator's placer sees the full ``SIZE`` box. The front end's macro in
the notch must therefore be placed by hand, or with the overlap of the two
boxes allowed, and its halo counted from the L's inner edges.

In the GDS the drawn layers hold nothing in the notch, but the boundary
layer (235/0) carries the bounding box, not the L.

Ports
-----

Every port budget counts from the mean clock arrival of the top's own
registers, and the registers on the ports' paths stand on one branch within
5% of the period of that mean (banjul-det specification, section Clocking).
``clk`` runs at 833 ps. The delays are the share of the period that the neighbouring
block takes outside our pins.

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
* Loads are 10 fF on every output and 20 fF on ``out_*``.
* In shift mode the clock is 10 ns and every port takes 30% of it (3,000 ps).
* Uncertainty is 25 ps for setup and 8 ps for hold, with derates of 5% on
  cells and wires and 10% on the SRAM macros.

Estimates
---------

The SRAM macros have a typical view only, and every corner reads it. The
constraints give them twice the derate of the cells to cover the missing
slow and fast views. Every figure that rests on an SRAM arc is therefore an
estimate, at both corners. The port arcs of the models start or end at
registers, because every port is registered (banjul-det interface notes,
section Ports), but the minimum period that each model states is taken
over the block's inner paths, the memory interfaces' among them, and is an
estimate too. The SPEF comes from the kit's single extraction model, with
no separate slow and fast parasitics.

The SRAM macros have no layout in the kit. They are empty cells in the GDS,
and the integration team must merge their layouts before a full-chip DRC or
LVS.
