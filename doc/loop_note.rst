Recursion loop timing at SS
===========================

Each tile holds three ACS arrays (forward, acquisition, backward). Each array
feeds its 256-bit metric vector back through the trellis permutation every
cycle: add, modulo compare, select. The loop has to close in one cycle with
no look-ahead: 769 ps in the 1300 MHz grade of release 2.0, 833 ps before.

Release 2.0 at 769 ps
---------------------

Run ``make-signoff-17`` timed the worst path of each array, from its
metric registers back to their own D pins, in the tile of release 2.0
(commit ``52a1870``, a clean clone; the layout that ``make-signoff-18``
signed off at ``ceb72e2``). The parasitics are those of the sign-off
command's own SS extraction of the 1300 MHz tile run, and the router's
timer read them at SS (0.63 V, 100 C) with the kit's SS libraries and the
functional constraints at 769 ps: 5% derates on cells and nets, 25 ps
setup uncertainty, propagated clocks.

=================  =====  ==========  ==========  ===========  ==========  =================  ======
array              slack  cell delay  wire delay  wire length  wire share  highest net share  stages
=================  =====  ==========  ==========  ===========  ==========  =================  ======
u_forward_acs      +94.3       622.0         3.3         44.0         20%                56%      17
u_acquisition_acs  +53.8       655.5         3.6         57.3         23%                71%      16
u_backward_acs     +70.0       636.6         5.8         62.7         23%                76%      18
=================  =====  ==========  ==========  ===========  ==========  =================  ======

The longest net of each path:

=================  ==================  ======  ======  =======  ======  ==========  ==========  ==========
array              cell                fanout  length  wire fF  pin fF  wire share  cell delay  wire delay
=================  ==================  ======  ======  =======  ======  ==========  ==========  ==========
u_forward_acs      NOR2x1_ASAP7_75t_L       8    20.8     2.95    3.75         44%        48.2        1.12
u_acquisition_acs  BUFx2_ASAP7_75t_L        3    15.7     2.03    1.58         56%        40.4        0.88
u_backward_acs     SDFHx1_ASAP7_75t_L       2    24.2     3.61    1.11         76%        87.6        2.15
=================  ==================  ======  ======  =======  ======  ==========  ==========  ==========

Every loop closes at 769 ps, the acquisition array's with the least to
spare, +53.8 ps, after 27.9 ps of common clock pessimism removed and a
skew of -7.8 ps on its path. At 833 ps each loop has 64 ps more; the note
was not run at that period.

Release 1.3 at 833 ps
---------------------

Run ``make-signoff-13`` timed the same paths in the tile of release 1.3
(commit ``02b98db``, a clean clone; release 1.2's tile patched in metal
for the prior weight, whose change does not reach the arrays), with the
sign-off extraction of that run and the constraints at 833 ps.

=================  ======  ==========  ==========  ===========  ==========  =================  ======
array               slack  cell delay  wire delay  wire length  wire share  highest net share  stages
=================  ======  ==========  ==========  ===========  ==========  =================  ======
u_forward_acs      +127.2       644.0         4.2         41.0         16%                36%      20
u_acquisition_acs   +73.9       705.7         2.7         52.0         25%                65%      15
u_backward_acs      +93.0       673.5         6.4         74.4         25%                76%      17
=================  ======  ==========  ==========  ===========  ==========  =================  ======

Times are in ps and lengths in um. Cell delay counts the clock-to-output of
the launching register and every gate after it, and wire delay the net delay
to each input pin along the path. Wire length is the routed length of the
path's nets, every branch counted. The wire share is wire capacitance over
wire and pin capacitance, summed over the nets of the path, and the highest
net share is that of the worst single net. The longest net of each path:

=================  ==================  ======  ======  =======  ======  ==========  ==========  ==========
array              cell                fanout  length  wire fF  pin fF  wire share  cell delay  wire delay
=================  ==================  ======  ======  =======  ======  ==========  ==========  ==========
u_forward_acs      SDFHx1_ASAP7_75t_L       6     9.1     1.58    2.83         36%        86.6        1.02
u_acquisition_acs  SDFHx1_ASAP7_75t_L       2    16.5     2.77    1.52         65%        85.7        0.29
u_backward_acs     SDFHx1_ASAP7_75t_L       2    18.7     3.41    1.07         76%        86.4        1.31
=================  ==================  ======  ======  =======  ======  ==========  ==========  ==========

Release 1.2 laid the tile out again with its spare cells, and its loops
read +73.8 to +128.3 ps (``make-signoff-11``); release 1.3 keeps that
layout's base layers and reads +73.9 to +127.2 ps. The figures below are
those of release 1.1 (run ``loop-note-3``, tile of ``make-signoff-6``),
against release 1.0.

Against the tile of release 1.0 (run ``loop-note-2``, ``make-signoff-4``,
whose figures ``make-signoff-5`` repeated), the slack changed as below. The
tile was laid out anew for its west pin bands and a setup repair aimed at
15 ps, and its RTL is the same.

=================  ===========  ===========  ===========  ===========
array              slack,       slack,       cell delay,  cell delay,
                   loop-note-2  loop-note-3  loop-note-2  loop-note-3
=================  ===========  ===========  ===========  ===========
u_forward_acs      +118.5       +122.3       661.8        657.7
u_acquisition_acs  +99.3        +70.7        672.5        701.8
u_backward_acs     +91.9        +88.3        677.2        679.1
=================  ===========  ===========  ===========  ===========

The acquisition loop lost 28.6 ps, nearly all of it in cell delay, and is
now the worst of the three. Its worst path runs between other registers
than before (``state_metrics[24]`` to ``[63]``, where it was ``[32]`` to
``[129]``), and starts with a repeater after the register and a full
adder's carry into its own sum (``CON`` to ``SN``), where it had neither.
The launch clock also comes 5.5 ps later and the capture clock 3.8 ps later
than before. Why the placement and repair of the new tile gave this path
more delay was not traced.

What the permutation costs
--------------------------

* As RC delay to the pins, almost nothing. No loop spends more than 6.8 ps
  in wire, about 1% of its data path.
* As load, 17 to 25% of what the path's gates drive. The longest nets carry
  a metric from its register towards the next states. The acquisition
  register drives 17.8 um itself, 75% of its load, and a repeater carries it
  on over 11.3 um (48%). In the backward array a gate with 16 loads drives
  57.6 um (36%), and the path's last net, 5.9 um from an AO32x1 to the
  metric register, is 70% wire. The forward path's longest net is its
  register's own, 7.3 um at 28%.
* This load is paid inside the drivers' cell delay, where the table counts
  it. How much of the cell delay the wire causes was not separated.
* Every loop meets setup with 70.7 ps or more to spare, after a clock skew
  of -6.2 to -7.4 ps on these paths, the uncertainty and the setup time.

On the tile of ``make-signoff-4`` the router's own extraction, in its stage
report after detailed routing, gave 6.3 to 7.1 ps less slack on the three
paths than the sign-off extraction, and a check beside ``loop-note-1``
timed the backward loop in OpenROAD at +101.6 ps, mostly because it read
one OA332x1 arc 9.3 ps faster than the router. Neither was repeated on the
new tile, and the tables keep the router's timing on the sign-off
extraction.

Reproducing the figures
-----------------------

``make loop-note`` reads ``build/banjul_tile/5_3_eco.odb``, the tile after
its ECO stage, and the SPEF that ``make signoff-tile`` extracts from the
same layout in ``build/signoff/banjul_tile/parasitics``. ``LOOP_NOTE_DB``
(a database or a DEF) and ``LOOP_NOTE_SPEF`` point it at another run, and
``LOOP_NOTE_RUN`` names the run in the output. It writes
``build/loop_note/loop_note.rst``, which names the database and the SPEF with
their dates and holds every stage of the three paths, and prints the two
tables above. It takes a few seconds, and ``make signoff`` runs it as a
step. It stops with an error when the SPEF, the database or a report section
is missing, when an array has no path, when a line of the report cannot be
read or a path steps from one cell's output to another's, or when a net on a
path has no parasitics or differs from the SPEF's total by more than 1%
(``make loop-note-test``).

Within ``make-signoff-6`` the step stopped on the new acquisition path:

.. code-block:: text

   loop-note: cannot run: build/loop_note/loop_note.rpt path u_acquisition_acs: '     1    0.654   22.592  665.025 v _45439_/SN (FAx1_ASAP7_75t_L)' out of order

The path goes from the full adder's ``CON`` output to its own ``SN``
output, an arc inside the cell, and the parser refused any output pin that
followed another output pin. Since commit ``a1a197d`` such a
step closes the first output's stage inside the cell with no wire delay,
and a step to another cell's output is still refused (case ``cell_jump``).
The note above was written by ``make loop-note`` at that commit on the
build of ``make-signoff-6``.

The output lists 60 drivers without parasitics, the tile's
``sample_rd_data`` inputs and full adders' ``CON`` and ``SN`` outputs among
them, which were not traced. None of them lies on the three paths.

Not measured
------------

* Hold, at FF or any corner, and the loops at FF and TT. The sign-off
  extraction of ``make-signoff-6`` wrote the same file for SS, FF and TT,
  so only the libraries would change.
* The shift mode, and any path but the worst of each array.
* Crosstalk. Coupling capacitance is counted as grounded.
* The same paths in the sign-off command's own timing step. Only its
  parasitics are used here.
