Top bench with the port model
=============================

Run ``top-bench-4``: ``signoff run signoff/banjul_det.toml --only
lock,design,bench --out build/sig_bench -j 4`` on commit ``eb9a562``, then
``--only coverage,mutants --out build/sig_cov -j 4`` on the same files. The
tile's vectors gained a header line in that commit, so the tile bench ran
too (``signoff run signoff/banjul_tile.toml --only lock,design,bench --out
build/sig_tile_bench -j 4``).

Cause and change
----------------

A test plan written from the interface notes alone found eleven cases whose
outcome or cycle the notes left open (design review, third round). The
notes now give the port rules exactly, and the top bench carries a cycle
model of them: the reset edges, the input buffer, steps and credits, the
drain, the set loader's hold, the tiles' release 266 steps on and the
merger. The model sees only the ports and the beats' contents. At every
edge its ``in_ready`` and ``out_valid`` must equal the DUT's.

Three runs gained phases without adding a run to the twelve that the bench
may have. ``reset`` now sends eight streams through seven resets, each low
at exactly 16 edges. ``drain`` sends its stream again after a lone reset,
under back-pressure. ``config`` adds a stream after a lone reset in which
configuration beats meet the set loader's hold and one reaches the head
with no credit left. The generator checks that both reset outcomes for a
store write (kept, lost) change the LLRs of the stream that follows.

Results
-------

All 12 runs passed, bit-exact against the model, with no difference from
the port model::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 35 s
   figures: bench_throughput_gbps=9.6 bench_latency_cycles=275 bench_cycles=4513
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 681 s

From the ``reset`` run's log::

   reset at cycle 1046, mid-traffic, input side: phase 0, 1020 of 1521 beats sent, 726 of 1500 LLR beats out
   reset at cycle 6151, alone: phase 1, 4770 of 4770 beats sent, 4762 of 4762 LLR beats out
   reset at cycle 6622, mid-traffic, output side stalled: phase 2, 378 of 600 beats sent, 100 of 600 LLR beats out
   first LLR beat after the reset left at edge 281
   reset at cycle 7018, mid-traffic, output side leaving: phase 3, 257 of 257 beats sent, 100 of 256 LLR beats out
   reset at cycle 7041, store write taken at the edge before: phase 4, 1 of 1 beats sent, 0 of 0 LLR beats out
   reset at cycle 7634, alone: phase 5, 258 of 258 beats sent, 256 of 256 LLR beats out
   reset at cycle 7717, store write held by the set loader: phase 6, 19 of 42 beats sent, 0 of 40 LLR beats out

The port model's counts show that each directed case happened: in
``config`` 30 cycles with a configuration beat held by the loader, one
write taken with no credit and one flush in the loader's hold; in ``drain``
9 back-pressure windows and 168 cycles with a step waiting for a credit;
in ``reset`` one held write lost. The random runs (``stalls``, ``edges``
seed 5, ``config`` seed 4) reached all 8 FIFO rows.

=========================================  ==================  ==================
item                                       before (main)       ``top-bench-4``
=========================================  ==================  ==================
runs                                       12                  12
edges checked against the port model       none                every edge
resets after power-on, ``reset`` run       1                   7
resets after power-on, ``drain``,          0                   1 each
``config`` runs
cycles, ``reset`` / ``drain`` /            6,510 / 2,908 /     8,957 / 5,675 /
``config``                                 2,752               5,408
simulation, all runs                       5.4 s               5.0 s
throughput, latency (``workload``)         9.600 Gbit/s, 275   9.600 Gbit/s, 275
coverage, lines and branches               100%, 100%          100%, 100%
mutants, all and control                   29 of 30, 19 of 20  29 of 30, 19 of 20
=========================================  ==================  ==================

The "before" column is the bench of the main branch at ``f35fe7e``, run the
same way (``--out build/sig_bench0``). Its coverage and mutant figures come
from a CI trial of commit ``76a0594``, whose RTL and bench are those of
``f35fe7e``, and which drew the same mutants. The
other nine runs simulate the same cycles as before, because their stimulus
draws are unchanged. The tile bench passed its 12 runs on the new vectors.

Seen to fail
------------

Each new check was run once against a wrong expectation, in scratch copies
that were not committed: the port model with a tile release of 265 steps,
a loader hold of 5 cycles, a flush that waits for the loader, an input
buffer of one entry and a merger without its bypass each failed; a
first-LLR edge of 280 failed the
``reset`` run; and expected LLRs for a kept write taken as lost, or a lost
write taken as kept, failed ``reset_kept`` and ``reset_last`` on their
first output beat.

Not checked
-----------

* Resets shorter than 16 edges, which the specification now leaves out.
* ``scan_out`` in functional mode, which the notes leave free.
* A stream that ends without a flush, whose last LLRs stay in the tiles by
  rule.
* A store write handled at the second or third edge after ``rst_n`` falls.
  The bench covers the first edge (kept) and a write held past the third
  (lost).
* The reset phases run with steady timing only, not with random gaps and
  drops.
* Gate-level simulation (``gatesim``) of the new runs was not run.
* The port model was written from the same RTL reading as the notes, so its
  agreement shows that the notes describe the RTL, not that the RTL meets a
  rule from elsewhere.
* The two surviving mutants are the ones of the earlier CI trial run and
  lie inside the tile: window control's ``lane_position[0]`` stuck at 1 in
  the backward lane's load decode of tile 3, and tile 1's ``param_valid``
  reset value stuck at 1. By our reading of the RTL the second only
  rewrites, during reset, the word that the loader last wrote, with the
  same value, so no port would show it, but this was not proved. Neither
  got a better test here.
