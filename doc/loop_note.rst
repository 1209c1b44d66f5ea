Recursion loop timing at SS
===========================

Each tile holds three ACS arrays (forward, acquisition, backward). Each array
feeds its 256-bit metric vector back through the trellis permutation every
cycle: add, modulo compare, select. The loop has to close in one cycle of
833 ps with no look-ahead.

Run ``loop-note-2`` timed the worst path of each array, from its metric
registers back to their own D pins, in the tile of ``make-signoff-4``
(commit ``147e607``, a clean clone). The parasitics are those of the
sign-off command's own SS extraction in that run, and the router's timer
read them at SS (0.63 V, 100 C) with the kit's SS libraries and the
functional constraints: 5% derates on cells and nets, 25 ps setup
uncertainty, propagated clocks.

=================  ======  ==========  ==========  ===========  ==========  =================  ======
array               slack  cell delay  wire delay  wire length  wire share  highest net share  stages
=================  ======  ==========  ==========  ===========  ==========  =================  ======
u_forward_acs      +118.5       661.8         3.5         38.0         16%                40%      20
u_acquisition_acs   +99.3       672.5         3.5         57.4         27%                63%      13
u_backward_acs      +91.9       677.2         6.5         94.7         24%                43%      18
=================  ======  ==========  ==========  ===========  ==========  =================  ======

Times are in ps and lengths in um. Cell delay counts the clock-to-output of
the launching register and every gate after it, and wire delay the net delay
to each input pin along the path. Wire length is the routed length of the
path's nets, every branch counted. The wire share is wire capacitance over
wire and pin capacitance, summed over the nets of the path, and the highest
net share is that of the worst single net. The longest net of each path:

=================  ===================  ======  ======  =======  ======  ==========  ==========  ==========
array              cell                 fanout  length  wire fF  pin fF  wire share  cell delay  wire delay
=================  ===================  ======  ======  =======  ======  ==========  ==========  ==========
u_forward_acs      SDFHx1_ASAP7_75t_L        6     5.6     0.74    2.83         21%        82.0        0.56
u_acquisition_acs  SDFHx1_ASAP7_75t_L        4    27.5     3.71    2.21         63%        94.9        0.95
u_backward_acs     AND2x6_ASAP7_75t_SL      15    53.4     6.93   13.06         35%        36.4        2.59
=================  ===================  ======  ======  =======  ======  ==========  ==========  ==========

Every figure equals that of ``loop-note-1`` (``make-signoff-3``) except the
backward loop's slack, which was +92.0 ps there.

What the permutation costs
--------------------------

* As RC delay to the pins, almost nothing. No loop spends more than 6.5 ps
  in wire, under 1% of its data path.
* As load, 16 to 27% of what the path's gates drive. The longest nets carry
  a metric from its register towards the next states. The acquisition
  register drives 27.5 um itself, 63% of its load. In the backward array a
  buffer after the register (17.4 um, 43%) and a gate with 15 loads
  (53.4 um, 35%) carry it on. The forward path's longest net is its
  register's own, 5.6 um at 21%.
* This load is paid inside the drivers' cell delay, where the table counts
  it. How much of the cell delay the wire causes was not separated.
* Every loop meets setup with 91.9 ps or more to spare, after a clock skew
  of -6.6 to -8.8 ps on these paths, the uncertainty and the setup time.

The router's own extraction of the same layout, in its stage report after
detailed routing in ``make-signoff-4``, gives +111.4, +93.0 and +85.0 ps on
the same three paths, so the sign-off extraction adds 6.3 to 7.1 ps of
slack. A check beside ``loop-note-1`` timed the backward loop in OpenROAD
at +101.6 ps, mostly because it read one OA332x1 arc 9.3 ps faster than the
router. It was not repeated, and the table keeps the router's lower slack.

Reproducing the figures
-----------------------

``make loop-note`` reads ``build/banjul_tile/5_2_route.odb`` and the SPEF
that ``make signoff-tile`` leaves in ``build/signoff/banjul_tile/parasitics``.
``LOOP_NOTE_DB`` (a database or a DEF) and ``LOOP_NOTE_SPEF`` point it at
another run, and ``LOOP_NOTE_RUN`` names the run in the output. It writes
``build/loop_note/loop_note.rst``, which names the database and the SPEF with
their dates and holds every stage of the three paths, and prints the two
tables above. It takes about 4 s, and ``make signoff`` runs it as a step. It
stops with an error when the SPEF, the database or a report section is
missing, when an array has no path, when a line of the report cannot be
read, or when a net on a path has no parasitics or differs from the SPEF's
total by more than 1% (``make loop-note-test``).

Note that the database is the routed one from before the ECO stage, while
the sign-off command extracts the final layout. The 12 nets that the ECO
stage split with hold buffers therefore match the SPEF only in part. The
output also lists 100 drivers without parasitics, which were not traced.
None of these drivers lies on the three paths.

Not measured
------------

* Hold, at FF or any corner, and the loops at FF and TT. The sign-off
  extraction of ``make-signoff-4`` wrote the same file for SS, FF and TT,
  so only the libraries would change.
* The shift mode, and any path but the worst of each array.
* Crosstalk. Coupling capacitance is counted as grounded.
* The same paths in the sign-off command's own timing step. Only its
  parasitics are used here.
