Latency over 280 cycles, and its mend
=====================================

Two legal streams take release 2.0's LLRs past the 280-cycle limit, with
every LLR correct. We wrote a mend with its tests and laid out the top with
it, but it changes cycles that the locked top bench holds, so it is kept as
eco/latency_rules.patch and release 2.0 stays as it was. The runs below are
in order; the run table is in runs/runs.rst.

The two streams
---------------

* Configuration beats between sectors. The flow control raises the
  advance only for a data beat, a flush or a drain step, so a configuration
  beat at the head is a cycle without an advance. The tiles release the LLR
  of step ``s`` on the advance of step ``s + 266``, so each configuration
  beat after a sector's last data beat holds that sector's last 266 LLRs
  back a cycle. Seven or more break 280.
* Beats behind a flush. ``in_ready`` follows the input buffer's fill alone,
  so the port takes two beats right behind a flush, and they wait at the
  head through the 288 empty steps.

Run ``latency-old`` ran the two new tests of the mended top bench on
release 2.0's RTL (the hub's three files of ``1d38ecd``), in Verilator and
in the simulator, at 8 and at 5 tiles, with the same lines each time::

  +test=between_sectors  ERROR at cycle 605: out_valid 0, the port rules give 1
                         ERROR at cycle 614: LLR beat 246 took 283 cycles
                         ... LLR beat 256 took 283 cycles
                         BENCH FAIL: 20 errors, stopped
  +test=behind_flush     ERROR at cycle 339: in_ready 1, the port rules give 0
                         ERROR at cycle 900: LLR beat 300 took 561 cycles
                         ERROR at cycle 901: LLR beat 301 took 561 cycles
                         BENCH FAIL: 20 errors, stopped

The mend
--------

* Flow control: while the stream is between sectors (a sector's last data
  beat has advanced, with no data beat or flush since; one new hub
  register), every configuration beat but the flush goes with an empty
  step, which needs a credit like any step. After reset and after a drain
  no sector is in flight and such beats take no step. The empty steps count
  in the step number and move the window grid of later sectors. An
  assertion holds that the set loader never holds the store between
  sectors.
* Input buffer: a register set at the edge that takes a flush and cleared
  when the drain's 287th empty step advances keeps ``in_ready`` low until
  the cycle in which the 288th is due.
* Top bench: the port model takes both rules; new tests ``between_sectors``
  (the nine beats above, then every kind of configuration beat between
  sectors, also under back-pressure) and ``behind_flush`` (plain and under
  back-pressure), which hold every LLR beat to 280 cycles with
  ``out_ready`` high. Sign-off takes at most 12 bench runs, so they run as
  a list in the drain run (``+test=drain,between_sectors,behind_flush``).
* Model and cases: the model counts the new empty steps; the edges and
  priors cases moved their ``L`` and ``K`` writes one beat earlier, into
  the sector before, so their sectors keep the window positions that the
  cases are built on; 64 tile event files take the new empty steps. No LLR
  file changed, at either level.

Run ``top-bench-5``, on the mended tree, ``signoff run
signoff/banjul_det.toml --only design,bench,coverage,mutants``::

  design 14/14, bench 15/15, coverage 3/3 (lines 100%, branches 100%)
  mutants 29 of 30 (96.7%), control 19 of 20 (95%); the two survivors are
  in the tile's RTL, which did not change (window controller line 172,
  tile line 51)
  figures: throughput 9.6 Gbit/s, latency 275 (the workload, which writes
  L inside a sector), 274 in every phase held to the limit

``signoff run signoff/banjul_tile.toml --only design,bench`` passed on the
new tile event files. Copies of the top bench at 5, 6 and 7 tiles ran the
new tests by hand, all at 274 cycles; they are not part of sign-off or CI.
Nine of eleven mutants of the new RTL lines, made by hand, were caught; the
other two (``flush_taken & ~(drain_ending & ~accept)`` and ``sector_ended &
~head_flush``) we argue equivalent, with no proof.

A weakness found: moving the window grid changed no LLR in any case, so a
hub that counts steps wrongly shows only in the port model's cycles.

The layout of the mended top
----------------------------

The tile's RTL does not change. Its layout from rtl/ on this machine was
release 2.0's byte for byte (final DEF, GDS, LEF, netlist and ECO database
against runs/base_layout.sha256), also after the ECO round's change below.

==========  ==============================================  ==========================================
run         change                                          result
==========  ==============================================  ==========================================
top-lat-1   the mended hub, release 2.0's flow              ECO round refused: a hold buffer on
                                                            ``out_ready``'s net took the merger's clock
                                                            gate from +27.5 to +3.9 ps at SS
top-lat-2   hold repair keeps the ECO setup margin (15 ps   ECO +16.5 ps, hold +10.0 ps at FF; sign-off
            at the top, 0 in the tile)                      at 1300 MHz: setup +18.9, hold +6.6 ps;
                                                            make clock-tree: skew 32.9 ps at SS, over 30
top-lat-3a  port registers' lead 5 / 3.5 ps (was 10 / 7)    ECO +17.5 ps; sign-off at 1300 MHz: setup
                                                            +20.2 (``out_ready`` into the skid flag),
                                                            hold +6.4 ps; clock tree passes
top-lat-3b  lead 7 / 5 ps                                   ECO round from -8.1 to +14.1 ps, under its
                                                            15 ps margin; dropped
==========  ==============================================  ==========================================

In ``top-lat-2`` the register skew ran from the registers that take the
input ports, aimed 10 ps ahead of the mean and routed up to 16.9 ps ahead,
to lane 2's spare flops, whose own small tree routed up to 16 ps behind the
mean where it was estimated within 3.2 ps. ``top-lat-3a`` by ``make
clock-tree``::

  banjul_det at SS: register skew 27.5 ps against 30 ps, mean insertion 540.0 ps
  SRAM lead on the mean of its writers, 53.3 to 72.7 ps, window 20 to 90 ps
  tile registers behind the top's at their ports, 18.7 to 25.3 ps, window 6 to 36 ps
  banjul_det at FF: register skew 19.4 ps, mean insertion 361.4 ps,
  SRAM leads 24.1 to 43.7 ps, tile leads 9.1 to 16.8 ps
  clock-tree pass over 4 reports

.. image:: banjul_det_latency.png
   :alt: final top of run top-lat-3a, drawn by make picture-top's script from that build
   :width: 300

The SRAM hold stage read +6.38 ps at the worst SRAM input at FF on
sign-off's extraction (``top-lat-3a``); the floorplan and spare checks
passed with no miss.

Run ``top-lat-so``: whole sign-off runs of that layout (the same final DEF,
made again in a worktree of the mended tree) with the four configurations,
the tile before the top at each grade, in a folder with no lock beside it,
so the lock check was not applicable and nothing else was left out::

  SIGNOFF PASS banjul_tile_1300: 27 passed   setup +30.69 ps, hold +7.53 ps, 28.27 mW
  SIGNOFF PASS banjul_det_1300: 29 passed    setup +20.18 ps, hold +6.37 ps, 457.07 mW,
                                             IR 2.20%, throughput 10.403 Gbit/s
  SIGNOFF PASS banjul_tile: 27 passed        setup +94.69 ps, 26.11 mW
  SIGNOFF PASS banjul_det: 29 passed         setup +84.18 ps, hold +6.37 ps, 422.27 mW,
                                             IR 2.03%
  not applicable at each: lock, frozen, rebuilt, faults (and antenna, macros
  or levels where the level has none)

The record check held every figure within its tolerance of runs/signoff.csv
(release 2.0's). Not run on the mended layout: the project's flat timing,
loop note, net groups, cell classes and hand-off, and ``make signoff`` as a
whole.

Why it did not land
-------------------

Run ``lock-check``: ``signoff lock`` on the mended tree::

  fail files: 67 of 255 locked files are missing or changed: tb/banjul_det_tb.sv,
       tests/cases/config.tile0.events.hex, ... and 62 more

The locked top bench compares ``in_ready`` and ``out_valid`` with its port
model at every edge, so with the mended RTL its runs fail (12 of 12, each
on ``in_ready`` or ``out_valid`` against the port model), and the locked
tile event files are the model's steps of the same streams. A
pending row for the lock is refused::

  SIGNOFF ERROR: signoff/pending: banjul_*:lock: the lock can't be left open

The mend, its tests, the case generator's changes, the documents' rules,
the two flow changes of ``top-lat-2`` and ``-3a`` and a CI list without the
metal-only stage's cases (a new layout does not use that stage) are
therefore kept together in eco/latency_rules.patch, written against the
commit that adds it. Applied with ``git apply`` and followed by ``make cases``, it gives the
tree of ``top-bench-5`` and ``top-lat-3a``. The documents state release
2.0's rules, and signoff/pending lists the two streams.

Landing
-------

The locked copies of the top bench and vectors later held the mend's
files: ``git apply`` of the patch and ``make cases`` on ``9578aaf`` gave
a tree with which ``signoff lock`` passed (0 of 261 locked files changed,
the 255 before and the six of the three new cases). The mend landed as
``a036aab``, the pending rows of the two streams and the patch file went
in ``fab20b7`` and ``e914461``.

Run ``tiles-5to7``, on ``e914461``: copies of the top bench with
``NUM_TILES`` at 5, 6 and 7 (the localparam and the instance's parameter
changed, nothing else), and the bench itself at 8, each with the tests
``drain,between_sectors,behind_flush``, ``workload`` and ``stalls
+seed=1``, in Verilator and in the simulator. Every run passed::

  tiles  drain,between_sectors,behind_flush   workload
  5      largest latency 274 in each phase    6.000 Gbit/s, 274 to 275 cycles
  6      largest latency 274 in each phase    7.200 Gbit/s, 274 to 275 cycles
  7      largest latency 274 in each phase    8.400 Gbit/s, 274 to 275 cycles
  8      largest latency 274 in each phase    9.600 Gbit/s, 274 to 275 cycles

The copies are not part of sign-off or CI.

Run ``make-signoff-19``, ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone at ``e914461`` beside the locked files, passed all 17 steps,
with SIGNOFF PASS at the four configurations and the lock compared in
each (runs/make_signoff.rst). Its top is the layout of ``top-lat-3a``,
final DEF byte for byte, and its bench runs print, in the drain run of
each top configuration::

  drain: largest latency 274 cycles (beat 0)
  between_sectors: largest latency 274 cycles (beat 0)
  between_kinds: largest latency 274 cycles (beat 0)
  behind_flush: largest latency 274 cycles (beat 0)
  BENCH PASS

The flat timing, loop note, net groups, cell classes and hand-off, which
had not run on the mended layout, passed in this run. Its four runs wrote
runs/signoff.csv (``9336f21``), and release 2.1 is that commit.
