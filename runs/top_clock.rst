Top floorplan gaps and clock branches
=====================================

Runs ``top-gaps`` to ``top-ports-3`` took the top from the 72 router
violations of run ``top-route`` to a clean route, and built the SRAM clock
taps (design review R11) and the port registers' branch (R12) into
``flow/top_cts.tcl``. Every run below went from placement through detailed
routing with the stage scripts, at 4 threads; the figures in ps are the
router's own extraction at the end of ``5_2_route`` unless a column says
sign-off. The SRAM views are typical only, so every SRAM figure is an
estimate.

Floorplan gaps
--------------

The upper macro of each stack now stands one row above a 2 um gap (2.88 um
over the lower one), and the two columns stand 4.32 um apart, twice the
core margin, so the die grew from 383.6 to 387.9 um in width. The first
route on it had no violation left (``Number of violations = 0``), against 72
in run ``top-route``. Every later run kept 0.

SRAM clock taps
---------------

The SRAM clock pins come off the clock net before the tree is built. Each
group of SRAMs (A and B of a lane, C with the sample macro, the store) then
gets a BUFx12f at the middle of its clock pins, or an INVx8 where the tap
is out of phase, fed from the tree cell whose arrival at FF plus a guessed
cell and wire delay comes nearest to 40 ps before the mean of the group's
writers, in three passes.

The first form tapped any tree cell within 120 um. The clock tree check
(``make clock-tree``, runs/clock_tree.rst) then measured 80.6 ps of register
skew at SS: a BUFx4 that fed two taps had made lanes 3 and 4 late. Taps now
come only from strong cells (BUFx8 and up, INVx8 and up, the larger
CKINVDC), one branch on each, and the aims are measured again in each pass.

A sign-off timing run on ``top-gaps`` found 17 nets without parasitics: the
created nets bore the names of their cells. The cells are now named
``NET_driver``.

Port branch
-----------

Port budgets count from the mean clock arrival of all the top's registers,
and sign-off wants the registers on the ports' paths within 5% of the period
(41.65 ps) of it. The stock tree left the input buffer's registers late, and
sign-off saw hold misses of up to 18.8 ps at SS on ``in_cfg`` and
``in_data``. The 230 registers that the ``in_`` and ``out_`` ports reach, and
the merger's output clock gate with its 48 registers, now come off the clock
net during the tree and hang on a branch of their own:

=============  ===========================================  =======  ======  ===  ===================================
run            branch                                       setup    hold    DRC  sign-off
=============  ===========================================  =======  ======  ===  ===================================
top-gaps       none, SRAM taps on any tree cell             -1.7     +5.9    0    17 nets unannotated, input hold
                                                                                  -18.8 (timing run)
top-ports-1    trunk, leaves in columns and rows, the gate  +16.9    +8.3    -    slack passes; port skew 74.9 ps
               on the trunk's input driving its 48                                and clock slew 81.8 ps at
               registers                                                          ``port_llr`` (timing run)
top-ports-2    leaves by k-means, the gate with its own     -3.3     +8.8    0    setup -1.9 at ``out_ready`` to
               trunk and leaves, aimed at the registers                           ``port_full``; clocks pass
               beside the branch                                                  (whole run)
top-ports-3    as 2, aimed at all the top's registers       +1.2     +5.5    0    see runs/top_signoff.rst
=============  ===========================================  =======  ======  ===  ===================================

Two tries were dropped in scratch: taps of BUFx6f with the branch aimed
10 ps late gave -3.4 ps (run ``top-tap-x6``), and the tree built with
clusters of 12 sinks within 40 um gave -50.2 ps (run ``top-cluster``). In ``top-ports-2`` the port registers came 27 ps ahead
of the mean of all registers at SS, and the input paths missed by the
derates on 640 ps of insertion (``skew -97.9`` in the route stage's path
report); aiming at all the registers gave the 4.5 ps back.

What is left
------------

Measured by ``make clock-tree`` on the routed top of run ``top-ir`` (the
scripts of commit ``208f18f``):

=====================================  ==================  ==================
figure                                 SS                  FF
=====================================  ==================  ==================
register insertion, min to max         541.5 to 613.3 ps   343.2 to 376.3 ps
register skew (bound 40 ps)            71.8 ps             33.1 ps
port registers against all registers   -10.0 ps, spread    -1.7 ps, spread
                                       18.2 ps             19.5 ps
tile clock pins                        341.2 to 360.5 ps   225.1 to 241.7 ps
SRAM clock less its writers' mean      -154.2 to +94.7 ps  -87.4 to +59.5 ps
worst clock slew at a sink             84.8 ps             64.0 ps
=====================================  ==================  ==================

- The top's register skew misses the 40 ps that the tree is built to; the
  stock tree of run ``top-route`` had 22.3 ps. Once the SRAM pins and the
  port registers leave the tree, the tree builder makes clusters of 15 to 20
  sinks, and the taps' loads slow the tree cells that feed them. Listed in
  signoff/pending.
- The SRAM clocks lead their writers by up to 154 ps at SS, and some lag by
  up to 95 ps: the taps are discrete, and the aim is not met closely.
- The worst clock slew at a sink is the output gate's clock pin, which
  shares the trunk's tap (84.8 ps at SS). The SDC sets no limit on clock
  paths; sign-off holds clock pins to 60 ps at the typical corner.

Where the skew comes from
-------------------------

On the grid of commit ``63b995f`` the top's routed tree measured 67.7 ps of
register skew at SS and 41.0 ps at FF (run ``make-signoff-2``). We read
every clock cell's arrival, at both corners, from the routed database with
extracted parasitics, and from the clock tree stage's database with the
stage's own estimates and with estimates from the kit's extraction rules:

======================================  ====================  ====================
figure                                  SS                    FF
======================================  ====================  ====================
tree registers, routed                  559.2 to 611.9 ps     354.2 to 386.2 ps
port registers, routed                  608.5 to 626.9 ps     374.9 to 395.2 ps
tree registers before the taps,         35 ps spread          18 ps spread
estimated from the rules (a scratch
run's clock tree stage, one branch
buffer in)
routed leaf less the stage's estimate   -57 to -27 ps         -
routed leaf less the rules' estimate    +5 to +21 ps,         sigma 2.8 ps
                                        sigma 3.9 ps
======================================  ====================  ====================

- The tree builder models its wires apart from ``set_wire_rc``, which
  changed nothing in its output. Its routed leaves came 27 to 57 ps earlier
  than the stage's estimates, and the spread of those differences is most
  of the skew. Estimates from the extraction rules tracked the routed
  offsets within 4 ps (sigma).
- The 550 registers under ``clkbuf_12_12_0_clk``, in the hub's south-east,
  sit 20 to 31 ps early at SS but only 1 to 8 ps early at FF. Their branch
  runs 135 um of wire along the south edge, whose delay changes little
  between corners where the cells' delay grows by 1.6 times.
- The SRAM taps load the tree: before them the tree's registers spread
  35 ps at SS by the rules' estimates, after them and the repair 53 ps
  routed.
- The port branch lies 18 to 36 ps after the registers' mean at SS. The tap
  is aimed at FF with the first port register as its measure.

Tries in scratch
----------------

Each try changed ``flow/top_cts.tcl`` (and settings) in a scratch worktree,
ran the clock tree stage through detailed routing at 4 threads on the same
placement, and was measured by ``make clock-tree``. Slack is the router's
extraction at the end of ``5_2_route``.

==============  =========================================  =======  =======  =======  =======
run             change                                     skew SS  skew FF  setup    hold
==============  =========================================  =======  =======  =======  =======
make-signoff-2  committed scripts                          67.7     41.0     +17.5    +8.6
top-ct-rules    tree built with estimates from the         67.2     66.3     -35.1    +8.8
                extraction rules
top-ct-repair   the router's repair_clock_tree with        -        -        +6.7     -7.3
                -max_skew 40 on the routed top; it counts
                the SRAM and tile pins' skew on purpose
                (235.8 to 203.7 ps)
top-ct-leaves   leaves moved to tree nets whose arrival    121.0    67.8     +12.0    +8.1
                brings their registers to the mean
top-ct-aim      taps aimed at both corners, the output     117.6    69.9     +5.0     +4.8
                gate without its own trunk
top-ct-beside   SRAM and port taps beside the tree cell    65.4     41.4     +27.9    -0.4
                that feeds them
top-ct-branch   SRAM taps beside their tree cells, a       47.9     38.6     +19.3    +1.6
                buffer ahead of each branch early by over
                10 ps at SS where FF has room
top-ct-trim     as top-ct-branch, taps aimed 12 ps early   50.5     38.4     +35.9    -6.2
                and trimmed with buffers
==============  =========================================  =======  =======  =======  =======

Two first forms are left out of the table: leaves moved onto other leaves'
nets as well (128.4 and 73.4 ps), and branch buffers placed before the taps
with taps allowed on any tree cell (116.7 and 47.6 ps).

None is committed. ``top-ct-branch`` came nearest: the tree's own registers
spread 35.7 ps at SS and 27.7 ps at FF, but the port branch still lay
14 to 32 ps after the mean at SS, the SRAM clocks came 202 ps before their
writers at worst, and hold kept only 1.6 ps. Moving leaves and aiming taps
at both corners made the skew worse, because a moved leaf or a tap changes
the load of the net it joins, which the estimates of the same pass did not
see. The next step is the branch buffers of ``top-ct-branch`` with the port
branch aimed from its own registers' mean and the SRAM taps kept at their
groups, taken through a whole run only once hold keeps its margin. The miss
stays in signoff/pending.
