make signoff
============

First run
---------

Run ``make-signoff``: ``make signoff`` in a clean clone of commit
``208f18f`` with an empty ``build/``, at 4 threads. It rebuilt both levels
from synthesis to GDS and ran every step, in 110 minutes, while the CI trial
of the same commit shared the machine for its first 42.

.. code-block:: text

   PASS tile-layout         176 s
   PASS signoff-tile        865 s  SIGNOFF PASS banjul_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, goals, faults
   PASS top-layout          354 s
   FAIL signoff-top        4366 s  SIGNOFF FAIL banjul_det (not signed off): 28 passed; failed: record; open: ir;
                                   not applicable: frozen, antenna, rebuilt, faults
   PASS checks              615 s
   PASS flat-timing          71 s
   FAIL clock-tree           40 s
   PASS handoff              85 s
   signoff: 6 passed, 2 failed

The top's whole run is run ``top-signoff2`` (runs/top_signoff.rst), the
flat timing run ``flat-timing-2`` (runs/flat_timing.rst). The two misses:

- ``signoff-top``: the static IR drop (2.39% on VDD, 2.28% on VSS against
  2.0%), listed in signoff/pending, and the ``record`` check, whose recorded
  cell area came from the first run's layout (8,969.3 against 9,483.5 um2).
  The figures of this layout were recorded afterwards from the same build
  with ``--record`` on the placement, routing, power and slack checks.
- ``clock-tree``: the top's register skew, 71.8 ps at SS against 40 ps,
  listed in signoff/pending. Every other figure of the check passed, the
  port registers among them (spread 18.2 ps at SS, 19.5 ps at FF).

The project's checks passed on the final netlists: a shift through all 8
chains of the tile and all 72 of the top, the three scan faults refused,
the four-state reset simulations of both levels, RTL and synthesized, with
their three faults refused, and the SLVT share of 10.78% over 437,196 cells.
The hand-off wrote all eight views.

Runs on the new power grid
--------------------------

Run ``make-signoff-2``: ``make signoff`` in a clean clone of commit
``63b995f``, which took the M7 straps to every 5.4 um and the assumed bumps
to every 30 um, at 4 threads, in 52 minutes while scratch layout runs
shared the machine.

.. code-block:: text

   PASS tile-layout          80 s
   PASS signoff-tile        408 s  SIGNOFF PASS banjul_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, goals, faults
   PASS top-layout          172 s
   FAIL signoff-top        2079 s  SIGNOFF FAIL banjul_det (not signed off): 29 passed; failed: ir; not applicable:
                                   frozen, antenna, rebuilt, faults
   PASS checks              268 s
   PASS flat-timing          28 s
   FAIL clock-tree           15 s
   PASS handoff              33 s

The top's drop passed on both rails (1.96% and 1.80%), and the ``ir`` check
failed only on its pending row, which had nothing left to cover (``nothing
fails under the pending row banjul_det:ir: remove the row``). Commit
``76a0594`` removed the row and changed nothing else that the layout reads.

Run ``make-signoff-3``: ``make signoff`` in a clean clone of commit
``76a0594``, in 55 minutes.

.. code-block:: text

   PASS tile-layout          80 s
   PASS signoff-tile        402 s  SIGNOFF PASS banjul_tile: 27 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, goals, faults
   PASS top-layout          182 s
   PASS signoff-top        2318 s  SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS checks              239 s
   PASS flat-timing          27 s
   FAIL clock-tree           20 s
   PASS handoff              45 s
   signoff: 7 passed, 1 failed

Both levels passed their whole runs (run ``top-signoff4`` in
runs/top_signoff.rst). The one miss is the project's clock tree check:
the top's register skew is 67.7 ps at SS and 41.0 ps at FF against 40 ps
(runs/top_clock.rst), listed in signoff/pending. The other checks passed on
the final netlists: a shift through all 8 chains of the tile and all 72 of
the top, the four-state reset simulations of both levels, and an SLVT share
of 10.69% over 440,983 cells. The flat timing (run ``flat-timing-3``) read
+18.53 ps of setup at SS and +7.03 ps of hold at FF, and the hand-off wrote
all eight views.

A trial of ``.ci/run`` from a clean clone of commit ``76a0594``, with an
empty HOME, ran beside ``make-signoff-3`` and passed all 25 steps (``ci: 25
passed, 0 failed``).

Fourth run: the designed top clock
----------------------------------

Run ``make-signoff-4``: ``make signoff`` in a clean clone of commit
``147e607``, in 57 minutes. It is the first run on the designed top clock
(runs/top_clock_designed.rst) and on the ECO stage, and it counts the top's
cells, writes the loop note's figures and reads the hand-off back.

.. code-block:: text

   PASS tile-layout          86 s
   PASS signoff-tile        436 s  SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, faults
   PASS top-layout          167 s
   FAIL signoff-top        2325 s  SIGNOFF FAIL banjul_det (not signed off): 29 passed; failed: record; not
                                   applicable: frozen, antenna, rebuilt, faults
   PASS checks              271 s
   PASS flat-timing          30 s
   PASS clock-tree           19 s
   PASS cell-classes          9 s
   PASS loop-note             5 s
   PASS handoff              46 s
   PASS handoff-check         2 s
   signoff: 10 passed, 1 failed

The top's one failed check is the record, and only because the layout got
smaller:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 8017.3, recorded as 9483.5 (within 190)

runs/signoff.csv now holds this run's figures (commit ``d42ad77``). Every
other check of the top passed, among them slack (setup +18.6 ps at SS, hold
+1.7 ps at FF), clocks (port skew 10.8 ps of 41.65), DRC, LVS, and the
static IR drop (1.958% on VDD, 2.0% allowed). The project's own checks all
passed:

* clock tree: top skew 21.6 ps at SS and 17.9 ps at FF (40 ps), mean
  insertion 561.1 and 368.3 ps (600 and 400 ps), SRAM leads 45.5 to 68.6 ps
  at SS and 21.6 to 46.8 ps at FF (20 to 90 ps); tile skew 24.5 and 15.8 ps
  (30 ps), insertion 202.6 and 119.6 ps (230 and 140 ps);
* flat timing: setup +19.48 ps at SS and hold +2.18 ps at FF in functional
  mode, no negative slack in shift mode;
* scan shift through all 72 chains, the four-state reset simulations, and
  an SLVT share of 11.18% over 421,556 cells with the tile counted eight
  times;
* cells: the top holds 59,500 of its own (2,325 hold buffers, 31,348
  repeaters), the tile 45,257;
* the loop note's figures on the sign-off extraction (run ``loop-note-2``)
  and the hand-off read back with no miss (run ``handoff-check-2``).

The flat hold of +2.18 ps at FF is the path from the port ``scan_in[0]``
into tile 0, in both modes; through the other tiles' pins hold keeps
29.8 ps or more.

Release 1.0
-----------

Run ``make-signoff-5``: ``make signoff`` in a clean clone of commit
``50acd12``, the release commit of 1.0, in 59 minutes, while the CI trial
below shared the machine for its first 20.

.. code-block:: text

   PASS tile-layout         101 s
   PASS signoff-tile        497 s  SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, faults
   PASS top-layout          152 s
   PASS signoff-top        2205 s  SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS checks              274 s
   PASS flat-timing          33 s
   PASS clock-tree           18 s
   PASS cell-classes          9 s
   PASS loop-note             4 s
   PASS handoff              44 s
   PASS handoff-check         3 s
   signoff: 11 passed, 0 failed

Both levels gave SIGNOFF PASS and every project check passed. The layout is
the same as in ``make-signoff-4`` (the DEFs are equal), so the figures are
too: top setup +18.6 ps at SS and hold +1.7 ps at FF by the sign-off
command, flat timing +19.48 ps and +2.18 ps, top skew 21.6 ps at SS and
17.9 ps at FF, IR drop 1.96% on VDD.

Two trials of ``.ci/run`` from clean clones with an empty HOME passed all 29
steps (``ci: 29 passed, 0 failed``): one of commit ``d42ad77`` in 25 minutes
beside ``make-signoff-5``, and one of the release commit ``50acd12`` in 28
minutes beside the release runs below.

On the build of ``make-signoff-5``, ``signoff run --release`` then ran at
each level, one after the other, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 53 minutes, the tile's 8.

Release 1.1: the floorplan by the data flow
-------------------------------------------

Run ``make-signoff-6``: ``make signoff`` in a clean clone of commit
``5d80edb`` with an empty ``build/``, at 4 threads, in 55 minutes. It is the
first whole run on the floorplan of release 1.1 (runs/top_data_flow.rst)
and the first with the net groups step.

.. code-block:: text

   PASS tile-layout         109 s
   PASS signoff-tile        388 s  SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, faults
   PASS top-layout          599 s
   PASS signoff-top        1839 s  SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS checks              230 s
   PASS flat-timing          29 s
   PASS clock-tree           15 s
   PASS cell-classes          5 s
   PASS net-groups           17 s
   FAIL loop-note             2 s
   PASS handoff              34 s
   PASS handoff-check         2 s
   missed: loop-note
   signoff: 11 passed, 1 failed

Both levels gave SIGNOFF PASS, the top's record check among its 30 against
the figures of ``top-signoff5``. The one miss is the loop note, which
could not read the tile's new acquisition loop:

.. code-block:: text

   loop-note: cannot run: build/loop_note/loop_note.rpt path u_acquisition_acs: '     1    0.654   22.592  665.025 v _45439_/SN (FAx1_ASAP7_75t_L)' out of order

The path steps from a full adder's ``CON`` output to its own ``SN``, and the
parser refused any output that followed another. Commit ``a1a197d`` lets a
cell's output step to its own other output and still refuses a step to
another cell's, and changes nothing that the layout reads. ``make
loop-note`` then ran at that commit on the same build (run ``loop-note-3``,
doc/loop_note.rst): every loop meets setup, the acquisition loop with
70.7 ps, the least of the three.

The main figures against release 1.0 (run ``make-signoff-5``, on the layout
of ``make-signoff-4``):

==========================================  ====================  ====================
figure                                      make-signoff-5        make-signoff-6
==========================================  ====================  ====================
top setup at SS, sign-off (ps)              +18.6                 +17.1
top hold at FF, sign-off (ps)               +1.7                  +3.0
top cell area (um2)                         8,017.3               6,111.9
top own cells less taps and row ends        59,500                41,149
top repeaters and hold buffers              31,348 and 2,325      12,729 and 2,572
top routed wire (um)                        1,534,749             1,062,870
power at the workload, all (mW)             423.6                 414.8
power of the top's own cells (mW)           53.2                  43.8
static IR drop, VDD and VSS                 1.96% and 1.80%       1.96% and 1.94%
top skew, SS and FF (ps)                    21.6 and 17.9         26.8 and 23.7
top mean insertion, SS and FF (ps)          561.1 and 368.3       541.7 and 362.4
SRAM leads, SS (ps)                         45.5 to 68.6          40.8 to 64.5
SRAM leads, FF (ps)                         21.6 to 46.8          21.5 to 39.6
flat setup at SS and hold at FF (ps)        +19.48 and +2.18      +16.66 and +2.95
SLVT share over all cells                   11.18% of 421,556     10.81% of 397,469
tile setup at SS and hold at FF (ps)        +20.6 and +7.6        +20.4 and +7.3
tile cell area (um2) and power (mW)         6,142.0 and 25.14     6,017.1 and 25.23
tile skew, SS and FF (ps)                   24.5 and 15.8         18.5 and 11.9
tile mean insertion, SS and FF (ps)         202.6 and 119.6       207.6 and 123.8
==========================================  ====================  ====================

The top's worst setup path is now ``in_valid`` into the input buffer's head
register, and its worst hold path at FF the merger's skid register into
its port register (``llr[34]``), in the sign-off command and the flat
timing alike. The ECO stage of this run read +9.7 ps of hold at FF after
56 hold buffers, 0.3 ps short of its 10 ps margin, and the sign-off read
+3.0 ps, 6.7 ps under the router on the same layout. The flat timing's
worst hold through a tile's pins is +5.37 ps at FF, from ``scan_in[2]``
into lane 0's tile.

The project's other steps passed: a shift through all 8 chains of the tile
and all 72 of the top with the three scan faults refused, the four-state
reset simulations of both levels with their three faults refused, the
clock tree check at both corners, 61,916 cells classified with none left
over, the net groups with the groups' wire equal to the DEF's, and the
hand-off with its read-back (run ``handoff-check-3``, runs/handoff.rst).
The read-back shows the same outline and pin list as release 1.0, with 189
of the pins moved along their edges.

Not judged by any check in this run:

- The tile clock pins, which the clock tree check reports only. The tiles'
  registers trail the top's mean by 51.7 to 73.4 ps at SS and 27.0 to
  44.5 ps at FF, where the distribution aims at 20 ps (24.0 to 42.1 and
  11.4 to 23.1 ps in release 1.0).
- The top's hand-off models state a minimum period of 745.3 ps at SS, under
  the tile models' 819.6 ps, which the sign-off command checks at the tile
  pins (13.4 ps to spare) but the hand-off check does not compare.
- ``make handoff-check-test`` and ``make loop-note-test``, which are not
  steps of ``make signoff``.

Release 1.1
-----------

Run ``make-signoff-7``: ``make signoff`` in a clean clone of commit
``a1a197d`` with an empty ``build/``, at 4 threads, in 54 minutes. Every
step passed:

.. code-block:: text

   PASS tile-layout         117 s
   PASS signoff-tile        425 s  SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna,
                                   rebuilt, levels, faults
   PASS top-layout          607 s
   PASS signoff-top        1701 s  SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS checks              230 s
   PASS flat-timing          33 s
   PASS clock-tree           18 s
   PASS cell-classes          7 s
   PASS net-groups           19 s
   PASS loop-note             3 s
   PASS handoff              33 s
   PASS handoff-check         2 s
   signoff: 12 passed, 0 failed

The layouts of both levels are byte for byte those of ``make-signoff-6``
(equal ECO'd DEFs), and both sign-off reports give the same figures but the
simulators' run times, so the table of ``make-signoff-6`` above stands for
this run and the loop note's figures are those of ``loop-note-3``.

CI trials of ``.ci/run`` from clean clones with an empty HOME, each beside
a ``make signoff`` run: ``5d80edb`` (``ci-trial7``) and ``a1a197d``
(``ci-trial8``) passed all 30 steps, in 31 and 30 minutes.

``signoff run --release`` on the build of ``make-signoff-7``, in the same
clone, one level after the other:

.. code-block:: text

   SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 6 minutes, the top's 30.

Release 1.2: spare cells and the metal-only ECO stage
-----------------------------------------------------

Three runs of ``make signoff`` from clean clones were needed, two of them
stopped by the machine rather than by the design:

- ``make-signoff-9`` (commit ``bec8a7f``, from 05:49): the top's whole
  sign-off was killed after 304 s (exit 137, the memory killer) while a
  rehearsal's DRC and a CI trial ran beside it; the checks step stopped at
  the scan fault cases, whose pick of the middle flops did not yet let the
  spare flops stay off the chains (fixed in ``3650efe``), and the net groups
  step needs the top's report.
- ``make-signoff-10`` (commit ``3650efe``, 06:27 to 07:00): the tile's
  sign-off passed, and the top's stopped when the disk filled (``OSError:
  [Errno 28] No space left on device``), with every step after it.
- ``make-signoff-11``: ``make signoff`` again in the clone and build of
  ``make-signoff-10``, whose layouts were kept (their stages reran nothing),
  after old build folders were removed.

Run ``make-signoff-11`` took 41 minutes, its layout stages up to date
from ``make-signoff-10``. Every step passed:

.. code-block:: text

   PASS tile-layout           5 s
   PASS signoff-tile        403 s  SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS top-layout            7 s
   PASS signoff-top        1751 s  SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS checks              213 s
   PASS flat-timing          21 s
   PASS clock-tree           12 s
   PASS cell-classes          4 s
   PASS net-groups           14 s
   PASS spare-check          13 s
   PASS loop-note             3 s
   PASS handoff              28 s
   PASS handoff-check         2 s
   signoff: 13 passed, 0 failed

The layouts are those of the runs in runs/spares.rst (``tile-spares-1``
and ``top-spares-6``): the synthesized netlists are byte for byte those of
release 1.1, and both LEFs keep every pin of release 1.1, which the
hand-off check compared with the committed pin tables. ``signoff run
--release`` on this build then gave SIGNOFF PASS at both levels (run
``release-1.2``): the tile's run took 6 minutes and the top's 31.

.. code-block:: text

   SIGNOFF PASS banjul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS banjul_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults


==========================================  ====================  ====================
figure                                      make-signoff-7        make-signoff-11
==========================================  ====================  ====================
top setup at SS, sign-off (ps)              +17.1                 +18.0
top hold at FF, sign-off (ps)               +3.0                  +0.3
top cell area (um2)                         6,111.9               6,169.1
top own cells less taps and row ends        41,149                40,880
of them spare cells                         -                     2,024
top repeaters and hold buffers              12,729 and 2,572      9,294 and 3,723
top routed wire (um)                        1,062,870             1,074,761
power at the workload, all (mW)             414.8                 414.3
power of the top's own cells (mW)           43.8                  43.0
static IR drop, VDD and VSS                 1.96% and 1.94%       1.96% and 1.94%
top skew, SS and FF (ps)                    26.8 and 23.7         34.3 and 33.0
top mean insertion, SS and FF (ps)          541.7 and 362.4       578.0 and 382.0
SRAM leads, SS (ps)                         40.8 to 64.5          44.2 to 65.0
SRAM leads, FF (ps)                         21.5 to 39.6          22.6 to 37.6
tile lead on the top's registers, SS (ps)   47.5 to 58.2          12.0 to 26.4
tile lead on the top's registers, FF (ps)   29.2 to 34.5          7.7 to 14.7
flat setup at SS and hold at FF (ps)        +16.66 and +2.95      +18.21 and +0.28
recursion loops, least slack (ps)           +70.7                 +73.8
SLVT share over all cells                   10.81% of 397,469     10.65% of 402,296
tile setup at SS and hold at FF (ps)        +20.4 and +7.3        +23.1 and +8.0
tile cell area (um2) and power (mW)         6,017.1 and 25.23     6,089.3 and 25.26
==========================================  ====================  ====================

The top's worst hold, at FF in the sign-off command and the flat timing
alike, runs from lane 1's sample write register into its sample macro's
write enable, an SRAM input whose hold rests on the typical-only view. The
ECO stage had read +9.8 ps there; the sign-off reads 9.5 ps less, more
than the 5 to 7 ps of earlier layouts. The worst setup path is the
``out_ready`` port into the merger. The tile leads at FF come within
0.7 ps of the window's 7 ps.

CI trials of ``.ci/run`` from clean clones with an empty HOME: ``ci-trial9``
(``35c5dda``) stopped at the bench step, whose stamp hashed the new folder
of ECO patches as a file (fixed in ``09838fe``); ``ci-trial10`` was lost to
the full disk; ``ci-trial11`` (``074742b``) passed 35 of 35 steps in 36
minutes, beside ``make-signoff-11``.

Not judged by any check in this run: the metal-only ECO rehearsals, which
ran on the same layouts beforehand with sign-off runs of their own
(runs/eco_metal.rst); ``make handoff-check-test``, ``make loop-note-test``
and the pending equivalence mutant of the hub, which are not steps of
``make signoff``.


Release 1.3: the prior weight in metal alone
--------------------------------------------

Release 1.3 is release 1.2's layout patched in metal at both levels
(plan, Release 1.3; runs/eco_metal.rst). Each level's sign-off
configuration is now its patched layout with every check and a frozen
comparison against release 1.2 rebuilt from its commit.

tile-metal-1 and top-metal-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off runs on the first patched layouts (tile ``metal-tile-6``,
top ``metal-top-3``), before the new cases were in the bench lists.

::

    SIGNOFF PASS banjul_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL banjul_det (not signed off): 28 passed; failed: gatesim, equiv, rtl; ...
    fail final/test=priors: ... ERROR at cycle 339: output beat 0: expected 0ff00007c183 got 0bffff0bd183 ...
    fail registers: 1 of 7873 registers' next states differ from the synthesised netlist: u_hub.u_set_loader.bus_data[5]

At the tile: setup +23.3 ps at SS and hold +7.8 ps at FF, frozen 6 of 6
(base layers, pins, pin order, outline, ports, clock tree), equivalence,
rtl and gate-level simulation passed. At the top every check of timing
and layout passed, with hold at FF +4.9 ps (the spare buffer on lane 1's
sample ``we_in``; +0.31 in release 1.2) and setup +18.1 ps at SS, but
the patched top loaded ``P`` on a configuration write to 241. A probe on
the tiles' parameter ports in the gate-level simulation showed word 6
arriving as ``0x25`` where the synthesized netlist sends ``0x05``. The
ECO stage had cut the new load of ``P`` ("reset, or a taken beat to
244") at release 1.2's load of ``K`` (the same to 241): no one of the
stage's 4,096 random words met such a beat, their leaves were the same,
and its own end check, on the same words, passed. Fix: every match and
every reached end is held for every value of its leaves, by a solver
(z3) where they are too many, or on 262,144 random words where it gives
no answer (``metal-top-4``, 13 gates with a decode of 244). The tile's
patch came out the same.

equiv-counter-1 and equiv-counter-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending equivalence mutant of the hub's sector counter (an inverter
before ``u_hub.sector_left[15]``) was run again on release 1.2's top
netlist with the job as it was: undecided, exit 2 after 454 s. The
checker asked for the reset to be named. With ``rst_n`` held low for 16
cycles in the job (tools/equiv.sh) the mutant was refused, exit 1 in
7.7 minutes, and release 1.2's own top was proved equal to its RTL,
exit 0 in 6 s. On release 1.3's top (``make equiv-top-mutant-counter``,
run ``equiv-counter-3``) the mutant was refused again, exit 1 after 480 s.
The row left signoff/pending.

weight-fault-1 and weight-fault-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Faults of the reader's review of release 1.3 (doc/design_review.rst, Y1
and Y3), run on a copy of the commit with the new cases, by ``signoff run
--only bench`` and ``--only coverage`` (which also runs the extra benches)
with outputs of their own. ``weight-fault-1``: the hub's decode also takes
245 for 244. ``weight-fault-2``: each tile bank takes ``P`` from bit 5 of
every write to the bank.

::

    weight-fault-1  FAIL  bench  14 of 15 items passed
        fail run/test=weight: BENCH FAIL: 20 errors, stopped, after: ERROR at cycle 347: output beat 0: ...
    weight-fault-2  ERROR coverage  1 of 2 items passed
        error run: run test=weight_upper,lane=4 of banjul_tile_weight_tb does not pass: BENCH FAIL: 20 errors, ...

Both faults had passed every run before the cases were mended. The
unchanged RTL passes both benches of both levels with the mended cases,
and the tile's main list now runs ``weight_upper`` (bench 15 of 15,
coverage 100% of lines by the main bench alone).

tile-metal-2 and top-metal-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off runs on the layouts of record (``metal-tile-6``,
``metal-top-4``) before the review's cases: SIGNOFF PASS at both levels,
the tile with 29 checks and the top with 31. At the top, equivalence, rtl
and gate-level simulation now pass, frozen passes 10 of 10 items, setup
at SS is +17.7 ps and hold at FF +4.9 ps.

make-signoff-12 and make-signoff-13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of ``01254e3`` with an empty build
(``make-signoff-12``) rebuilt release 1.2 from its commit in 1,268 s, held
it to its 12 digests, patched the tile (154 s) and the top (193 s), and
signed off both levels: SIGNOFF PASS for the tile (29 checks, 700 s) and
the top (31 checks, 1,903 s). Of the project's steps, 14 of 17 passed:

::

    FAIL cell-classes          5 s
    FAIL handoff-check         2 s
    FAIL mask-layers         427 s   (stopped by hand, to make room for the second pass)
    signoff: 14 passed, 3 failed

The cell count classified the layout's cells by the change's resynthesized
netlist, whose gates are named otherwise, and left 41 unclassified; it now
reads the base's netlist, which holds the layout's cells. The hand-off
check's sessions read the flow's tile LEF, which a metal-only release does
not build; they now get the signed layout's folders, as the other checks'
sessions do. Both were mended in ``429f1ac`` and ``02b98db`` and seen to
pass on the main build. The flat timing (+18.20 ps at SS, +4.92 ps at FF),
the clock tree check, the scan shift through all 72 chains, the reset
simulations, the SLVT share (10.65% of 402,296), the spare check after the
change, the supply check and the loop note passed.

``make-signoff-13`` ran ``make signoff`` again in the same clone and build
at ``02b98db``: all 17 steps passed in 58 minutes, and release 1.3 is that
commit. The base and its digests stood as built; the tile's change ran
again, since the tile's settings had gained the frozen outline, and came
out byte for byte as before, as did the top's.

::

    PASS signoff-tile        507 s  SIGNOFF PASS banjul_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS signoff-top        1932 s  SIGNOFF PASS banjul_det: 31 passed; not applicable: antenna, rebuilt, faults
    PASS cell-classes          6 s
    PASS handoff-check         3 s
    PASS mask-layers         574 s
    signoff: 17 passed, 0 failed

==========================================  ====================  ====================
figure                                      make-signoff-11       make-signoff-13
==========================================  ====================  ====================
top setup at SS and hold at FF (ps)         +18.0 and +0.31       +17.7 and +4.9
tile setup at SS and hold at FF (ps)        +23.1 and +8.0        +23.3 and +7.8
flat setup at SS and hold at FF (ps)        +18.21 and +0.28      +18.20 and +4.92
recursion loops, least slack (ps)           +73.8                 +73.9
top power, own cells (mW)                   414.3, 43.0           414.8, 43.1
top IR drop, VDD and VSS                    1.96%, 1.94%          1.97%, 1.94%
SLVT share over all cells                   10.65% of 402,296     10.65% of 402,296
hand-off models' minimum period (ps)        816.4 SS, 479.6 FF    816.1 SS, 479.5 FF
top routed wire (um)                        1,074,761             1,075,173
==========================================  ====================  ====================

The clock tree check reads release 1.2's figures, since the tree is
unchanged. ``make mask-layers``: the tile differs on M2 to M5 and V1 to V4,
the top, the tiles included, on M2 to M7 and V1 to V6; no base layer, V0,
V7, M8, V8 or M9 differs, and M1 has the same drawn area (doc/integration.rst).

release-1.3
~~~~~~~~~~~

``signoff run --release`` on the build of ``make-signoff-13``, at commit
``02b98db``, each level with an ``--out`` of its own, one after the other
(7.8 minutes for the tile, 31.1 for the top):

::

    SIGNOFF PASS banjul_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS banjul_det: 31 passed; not applicable: antenna, rebuilt, faults

At a release the extra benches do not count for coverage and mutants
(doc/design_review.rst, Y2); both levels met the bars with their main
bench lists alone.

CI trials of ``.ci/run`` from clean clones with an empty HOME: ``ci-trial12``
(``2204808``) passed 27 of 38 steps and stopped at the top's floorplan,
whose stack channel the smaller tile of the flow from rtl/ had grown to
12.15 um (fixed in ``3dd02aa``, the tile's frozen outline); ``ci-trial13``
(``3dd02aa``) passed 39 of 39 in 42 minutes, ``ci-trial14`` (``1a52276``)
39 of 39 in 35.

Release 2.0: the first whole runs at both grades
------------------------------------------------

make signoff now builds both levels from rtl/ at 769 ps and runs each
level's whole sign-off at both grades, then the SRAM hold check and the
project's checks (doc/plan.rst, Speed grade 1300).

make-signoff-14 (a clean clone at 9d8735d) was stopped after the
top's layout: its ECO round had brought 5,793 cells (run top-1300-8,
runs/grade_1300.rst), and the trunk at three times the width was then
found later and wider than at twice.

make-signoff-16 (a clean clone and empty build at e27b9f5) ran all
17 steps in 78 minutes:

::

    PASS tile-layout           123 s
    FAIL signoff-tile          383 s  SIGNOFF FAIL banjul_tile: 27 passed; failed: record
    FAIL signoff-tile-1300     363 s  SIGNOFF FAIL banjul_tile_1300: 27 passed; failed: record
    PASS top-layout            528 s
    FAIL signoff-top          1490 s  SIGNOFF FAIL banjul_det: 28 passed; failed: levels, record
    FAIL signoff-top-1300     1513 s  SIGNOFF FAIL banjul_det_1300: 28 passed; failed: levels, record
    PASS sram-hold-check         1 s
    PASS checks                199 s
    ...
    FAIL clock-tree             11 s
    FAIL handoff-check           2 s
    signoff: 11 passed, 6 failed

The record check failed at all four runs, since runs/signoff.csv held
release 1.3's figures; make signoff-record wrote it from these four
runs afterwards. The top's levels check fails while the tile's run of
its grade does. The 1200 MHz top had read the 1300 MHz tile's run, the
latest; its configuration now names the 1200 MHz tile run. The sign-off
figures:

====================  ==============  ==============  ==============  ==============
figure                tile, 1200 MHz  tile, 1300 MHz  top, 1200 MHz   top, 1300 MHz
====================  ==============  ==============  ==============  ==============
setup at SS           +81.3 ps        +17.3 ps        +77.5 ps        +13.5 ps
hold at FF            +7.5 ps         +7.5 ps         +5.4 ps         +5.4 ps
power                 26.36 mW        28.54 mW        441.5 mW        459.1 mW
static IR, worst      0.26%           0.29%           2.22%           2.22%
====================  ==============  ==============  ==============  ==============

make clock-tree read the top's register skew at 34.0 ps at SS and its
mean insertion at 604.3 and 400.7 ps, over the bounds of 30 ps and 600 and
400 ps. make handoff-check found both LEFs' pins moved against release
1.3's tables (191 of the top's 312, 361 of the tile's 781), which the pin
placer placed anew for the new netlists; the models state 757.8 ps at SS,
under 769 ps. The SRAM hold check found every SRAM input within 1.0 ps of
sign-off and over +3.0 ps (the worst, lane 1's sample ``we_in``, +5.35 ps
in the flow and +5.39 ps at sign-off); flat timing kept +13.73 ps (769 ps) and
+77.73 ps (833 ps) of setup and +17.15 ps of hold; the loops +56.0 to
+83.8 ps at 769 ps; the spare check, the cell count (40,410 own cells),
the SLVT share (20.16% in total) and the hand-off passed. Five targets
are open and listed in signoff/pending (README, Status).

CI trial ci-trial17 (e27b9f5) passed 44 of 44 steps with an empty
HOME; ci-trial15 and ci-trial16 were stopped when the trunk's
width changed under them.

Release 2.0: the release runs
-----------------------------

make-signoff-17 (a clean clone and empty build at 52a1870, the tile's bank
select in copies and the top's forked trunk, port registers ahead and arm
lag; runs/grade_1300.rst) ran all 17 steps in 81 minutes:

::

    PASS tile-layout            63 s
    FAIL signoff-tile          338 s  SIGNOFF FAIL banjul_tile: 27 passed; failed: record
    FAIL signoff-tile-1300     372 s  SIGNOFF FAIL banjul_tile_1300: 27 passed; failed: record
    PASS top-layout            637 s
    FAIL signoff-top          1634 s  SIGNOFF FAIL banjul_det: 28 passed; failed: levels, record
    FAIL signoff-top-1300     1476 s  SIGNOFF FAIL banjul_det_1300: 28 passed; failed: levels, record
    PASS sram-hold-check         1 s
    PASS checks                212 s
    PASS flat-timing            21 s
    PASS flat-timing-833        22 s
    PASS clock-tree             12 s
    PASS cell-classes            4 s
    PASS net-groups             15 s
    PASS spare-check            18 s
    PASS loop-note               3 s
    PASS handoff                31 s
    PASS handoff-check           2 s
    signoff: 13 passed, 4 failed

The four runs failed only their record, since runs/signoff.csv held
``make-signoff-16``'s figures, and the tops their levels check, which reads
the tile's run of the grade; ``make signoff-record`` then wrote
runs/signoff.csv from them (ceb72e2). Its layout is the one of run
``top-ports-3``: both final DEFs equal byte for byte. The sign-off figures:

====================  ==============  ==============  ==============  ==============
figure                tile, 1200 MHz  tile, 1300 MHz  top, 1200 MHz   top, 1300 MHz
====================  ==============  ==============  ==============  ==============
setup at SS           +94.7 ps        +30.7 ps        +94.9 ps        +30.9 ps
hold at FF            +7.5 ps         +7.5 ps         +4.9 ps         +4.9 ps
power                 26.11 mW        28.27 mW        422.7 mW        457.5 mW
static IR, VDD        0.34%           0.37%           2.03%           2.20%
====================  ==============  ==============  ==============  ==============

The project's checks: SRAM hold within 1.0 ps of sign-off and over +3.0
ps at every input (worst lane 6's alpha SRAM 1 ``wd_in[0]``, +4.95 ps in
the flow, +4.91 ps at sign-off); flat timing +27.03 ps (769 ps) and
+91.03 ps (833 ps) of setup, +4.95 ps of hold; the clock tree within every
bound (skew 26.3 / 22.8 ps, insertion 541.7 / 362.9 ps, SRAM leads 49.6 to
68.8 / 21.7 to 45.1 ps, tile leads 20.2 to 26.5 / 9.2 to 19.0 ps, worst
register clock slew 33.7 ps); the loops +53.8 to +94.3 ps at 769 ps;
39,979 own cells and 404,443 placed; SLVT 23.11% in the tile, 1.12% at
the top, 20.93% in total; spares 520 / 1,944 free gates, worst cell 33.9 /
36.6 um; the hand-off models at 747.8 ps SS and both LEFs pin for pin as
the tables.

CI trial ci-trial19 (afbfe6d, which adds the review's fixes and make
unit-benches) passed 45 of 45 steps with an empty HOME.

make-signoff-18, the release run: the clone of ``make-signoff-17`` taken to
ceb72e2 (runs/signoff.csv recorded, the review's fixes), with its build,
``make signoff SIGNOFF_FLAGS=--release``, so that each of the four whole
runs is ``signoff run --release``. The flow's changes since 52a1870 made
both levels again; both final DEFs are byte for byte those of
``make-signoff-17``. All 17 steps passed in 83 minutes:

::

    PASS tile-layout            59 s
    PASS signoff-tile          369 s  SIGNOFF PASS banjul_tile: 28 passed
    PASS signoff-tile-1300     378 s  SIGNOFF PASS banjul_tile_1300: 28 passed
    PASS top-layout            648 s
    PASS signoff-top          1583 s  SIGNOFF PASS banjul_det: 30 passed
    PASS signoff-top-1300     1579 s  SIGNOFF PASS banjul_det_1300: 30 passed
    PASS sram-hold-check         1 s
    PASS checks                214 s
    PASS flat-timing            24 s
    PASS flat-timing-833        23 s
    PASS clock-tree             13 s
    PASS cell-classes            5 s
    PASS net-groups             15 s
    PASS spare-check            18 s
    PASS loop-note               4 s
    PASS handoff                28 s
    PASS handoff-check           3 s
    signoff: 17 passed, 0 failed

The figures are those of ``make-signoff-17`` above, which the record check
of each run held within its tolerance. Excerpts of the four reports are in
runs/signoff_2_0.rst. Release 2.0 is commit ceb72e2.

CI trial ci-trial20 (c6ea78f: the release's records, and the metal-only
stage on release 2.0 as its base) passed 45 of 45 steps with an empty
HOME.

CI trial ci-trial21 (fd97aa3: the documents on the latency limit and
the interface notes' gaps, the comment above the top's SLVT margin, the
pending rows of the two latency streams and the patch that waits for its
locked tests) passed 45 of 45 steps with an empty HOME, in 32 minutes. Its
clone had no lock beside it, so the sign-off command's lock check was not
applicable there; ``signoff lock`` in the working checkout passed on the
same files.

Release 2.1: the latency mend
-----------------------------

CI trial ci-trial22 (``fab20b7``: the latency mend, and CI without the
metal-only stage's five cases) passed 40 of 40 steps with an empty HOME,
in 30 minutes. Its clone had no lock beside it.

make-signoff-19: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone and empty build at ``e914461``, placed beside the locked files so
that each whole run's lock check compared them (0 of 261 files changed).
All 17 steps passed in 88 minutes:

::

    PASS tile-layout            74 s
    PASS signoff-tile          422 s  SIGNOFF PASS banjul_tile: 28 passed
    PASS signoff-tile-1300     412 s  SIGNOFF PASS banjul_tile_1300: 28 passed
    PASS top-layout            572 s
    PASS signoff-top          1697 s  SIGNOFF PASS banjul_det: 30 passed
    PASS signoff-top-1300     1702 s  SIGNOFF PASS banjul_det_1300: 30 passed
    PASS sram-hold-check         1 s
    PASS checks                228 s
    PASS flat-timing            26 s
    PASS flat-timing-833        25 s
    PASS clock-tree             13 s
    PASS cell-classes            5 s
    PASS net-groups             18 s
    PASS spare-check            18 s
    PASS loop-note               5 s
    PASS handoff                35 s
    PASS handoff-check           3 s
    signoff: 17 passed, 0 failed

The tile is release 2.0's; the top's final DEF is that of run
``top-lat-3a`` byte for byte (runs/latency_rules.rst). Each run's record
check held its figures within tolerance of runs/signoff.csv, which then
held release 2.0's; ``make signoff-record`` wrote it from these four runs
(``9336f21``). The sign-off figures:

====================  ==============  ==============  ==============  ==============
figure                tile, 1200 MHz  tile, 1300 MHz  top, 1200 MHz   top, 1300 MHz
====================  ==============  ==============  ==============  ==============
setup at SS           +94.7 ps        +30.7 ps        +84.2 ps        +20.2 ps
hold at FF            +7.5 ps         +7.5 ps         +6.4 ps         +6.4 ps
power                 26.11 mW        28.27 mW        422.3 mW        457.1 mW
static IR, VDD        0.34%           0.37%           2.03%           2.20%
====================  ==============  ==============  ==============  ==============

The project's checks: SRAM hold within 0.20 ps of sign-off and over +3.0
ps at every input (worst lane 1's alpha SRAM 1 ``ce_in``, +6.38 ps in the
flow, +6.37 ps at sign-off); flat timing +20.58 ps (769 ps) and +84.58
ps (833 ps) of setup, +6.38 ps of hold; the clock tree within every bound
(skew 27.5 / 19.4 ps, insertion 540.0 / 361.4 ps, SRAM leads 53.3 to 72.7
/ 24.1 to 43.7 ps, tile leads 18.7 to 25.3 / 9.1 to 16.8 ps); the loops
+53.8 to +94.3 ps at 769 ps; 39,860 own cells and 404,324 placed; SLVT
23.11% in the tile, 1.08% at the top, 20.93% in total; spares 520 / 1,908
free gates, worst cell 33.9 / 37.0 um; the hand-off models at 747.8 ps SS
and both LEFs pin for pin as the tables. The worst register clock slew,
read from the clock tree check's report of the top at SS, is 37.7 ps
(bound 50 ps). Excerpts of the four reports are in runs/signoff_2_1.rst.

make-signoff-20, the release run: the clone of ``make-signoff-19`` taken
to ``9336f21`` (runs/signoff.csv recorded, the top's picture), with its
build, ``make signoff SIGNOFF_FLAGS=--release``. No layout stage ran
again, and the top's final DEF is that of ``make-signoff-19``. All 17
steps passed in 73 minutes, with SIGNOFF PASS at the four configurations
(28/28/30/30 checks), the lock compared in each, and every figure of the
four reports equal to those of ``make-signoff-19`` (simulation times
aside). Release 2.1 is commit ``9336f21``.

CI trial ci-trial23 (``9336f21``) passed 40 of 40 steps with an empty
HOME, in 29 minutes, in a clone with no lock beside it.

CI trial ci-trial24 (``1b246a6``, the documents and records after the
release) passed 40 of 40 steps with an empty HOME, in 27 minutes.
