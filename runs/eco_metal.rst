Metal-only ECO rehearsals
=========================

The metal-only ECO stage (plan, Metal-only ECO) was rehearsed at each level
on the layout of release 1.2, with a test change of the kind that a fix
takes. The changes are test inputs in tests/cases/eco/ and are not
released. Each rehearsal ran ``make eco-metal`` and then ``signoff run`` on
the level's ECO configuration with ``--only
lock,frozen,equiv,rtl,structure,placement,routing,timing,decks`` and an
``--out`` of its own. The design, bench, coverage, mutants and gatesim
checks were left out on purpose: the change alters the function, so the
locked benches and vectors would fail on it. Also not run: size, crossings,
macros, grid, antenna, power, ir, rebuilt, levels, goals, faults and
record; the change adds no cell, crossing, macro or supply, and the
kit has no antenna rules.

metal-eco-tile1
---------------

The change (tests/cases/eco/tile_rehearsal.patch) is in the LLR combiner's
scaling: a new register remembers that the last LLR was at full scale, and
two full-scale LLRs in a row halve the scale of the next step. It adds one
flip-flop and feeds the five ``scale_3`` registers, which the rounding and
the clamp then read.

::

    changed ends 5, new registers 1, removed 0
    patch gates 11 from the new netlist, cut nets 18
    spares: several clusters: no single cluster holds the patch; 24 used, 616 free before
    longest added 54.0 um on eco_net_9, 0 over the limit

The mapping onto the spare masters gave 23 gates and the flip-flop: 22
gates and the flip-flop from cluster 05, and one NOR2 from cluster 00,
since the patch took seven NOR2 and a cluster holds six. The new
flip-flop reaches existing logic through new gates into the five scale
registers, which the existing rounding and clamp read. The router stage
moved 80 pins and routed 53 nets again, with no marker, and changed no
instance of 81,950. The longest added net, 54.0 um by its half-perimeter,
routed at 56.3 um (measured on the final DEF in a scratch script).

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
setup SS, router (ps)                 +16.6       +16.6
hold FF, router (ps)                  +8.2        +8.3
paths through the spares, setup SS    -           +231.3
paths through the spares, hold FF     -           +28.6
setup SS, sign-off (ps)               +23.1       +23.1
hold FF, sign-off (ps)                +8.0        +8.1
====================================  ==========  ==========

``make eco-metal LEVEL=tile`` took 75 s from a build that held the released
tile (the router stage 5 s), and the sign-off run 9 min 35 s beside other
runs. Its verdicts, from ``build/signoff_eco_tile``::

    PASS  lock         2 of 2
    PASS  placement    4 of 4
    PASS  structure    7 of 7
    PASS  frozen       4 of 4
    PASS  parasitics   3 of 3
    PASS  electrical   13 of 13
    PASS  corners      11 of 11
    PASS  slack        30 of 30
    PASS  lvs          7 of 7
    PASS  equiv        5 of 5
    PASS  routing      5 of 5
    PASS  drc          3 of 3
    PASS  exceptions   3 of 3
    PASS  clocks       10 of 10
    PASS  constrained  19 of 19
    PASS  sdc          20 of 20
    PASS  rtl          6 of 6
    SIGNOFF PARTIAL banjul_tile_eco (not signed off): 17 passed; not run: design, bench, coverage, mutants, gatesim, size, crossings, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

The frozen check counted no cell added, removed, resized or moved, and 53
nets rerouted.

metal-eco-top1
--------------

The change (tests/cases/eco/top_rehearsal.patch) is in the hub's
configuration decode: a new register records that a scale was written since
the last sector start, and only the first scale write between two sector
starts takes effect. It adds one flip-flop and feeds the five
``scale_register`` bits, which the set loader reads at a sector's first
step.

::

    changed ends 5, new registers 1, removed 0
    patch gates 16 from the new netlist, cut nets 26
    spares: several clusters: no single cluster holds the patch; 27 used, 1760 free before
    longest added 48.6 um on eco_net_3, 0 over the limit

The mapping gave 26 gates and the flip-flop (seven INVx2, six NOR2, four
AO22, three NAND2, two NAND3, two AOI21, one AOI22, one OAI21 and the
SDFHx1), from four clusters beside the hub: 12 from cluster 47, 10 from 79,
4 from 16 and 1 from 30. The router stage moved 93 pins and routed 65 nets
again, with no marker, and changed no instance of 270,974.

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
setup SS, router (ps)                 +19.3       +19.2
hold FF, router (ps)                  +9.8        +9.8
paths through the spares, setup SS    -           +127.4
paths through the spares, hold FF     -           +29.6
setup SS, sign-off (ps)               +18.0       +18.0
hold FF, sign-off (ps)                +0.3        +0.3
====================================  ==========  ==========

``make eco-metal LEVEL=top`` took 1 min 35 s from a build that held the
released top (the router stage 49 s), and the sign-off run 35 min 44 s beside
other runs. Its verdicts, from ``build/signoff_eco_top``::

    PASS  lock         2 of 2
    PASS  structure    6 of 6
    PASS  placement    4 of 4
    PASS  equiv        6 of 6
    PASS  rtl          6 of 6
    PASS  electrical   13 of 13
    PASS  frozen       4 of 4
    PASS  parasitics   3 of 3
    PASS  corners      11 of 11
    PASS  slack        42 of 42
    PASS  exceptions   3 of 3
    PASS  clocks       10 of 10
    PASS  constrained  19 of 19
    PASS  sdc          20 of 20
    PASS  lvs          7 of 7
    PASS  routing      6 of 6
    PASS  drc          3 of 3
    SIGNOFF PARTIAL banjul_det_eco (not signed off): 17 passed; not run: design, bench, coverage, mutants, gatesim, size, crossings, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

The frozen check counted no cell added, removed, resized or moved, and 78
nets rerouted. The worst hold at FF, +0.3 ps, lies on a path that the
change does not touch, from a memory interface register of lane 1 into
its sample macro's write enable: an SRAM input, whose figure rests on the
typical-only view and is an estimate.

Release 1.3: the prior weight
=============================

The first change of function after release 1.2, made in metal alone at
both levels on release 1.2's base layers (plan, Release 1.3). Each run is
``make eco-metal`` on the base as ``make base`` rebuilds it, judged at the
router stage (``metal_eco.txt``) before any sign-off. The tile took six
runs, each mending what the one before showed; the top took three.

metal-tile-1
------------

The RTL as first written chose the prior's shift by the weight before the
clamp. The patch mapped onto counts from the two clusters nearest its ends,
which hold three AND2 each where it took 20, so the assignment spilled onto
clusters across the tile, and two nets came out over the limit.

::

    changed ends 18, new registers 2, removed 0
    patch gates 48 from the new netlist, cut nets 29
    round 1: 59 cells, 15 over the counts; round 3 does not map (the inverter barred)
    longest added 103.2 um on eco_net_22, 2 over the limit
    FAIL 2 nets add more than 80.0 um, twice the spare reach

Fix: the mapping counts every cluster within the spare reach of the
patch's ends (five clusters, 96 gates), and never bars the inverter,
buffer, NAND2 or NOR2 that the mapper needs.

metal-tile-2
------------

66 cells, 0 over the counts, longest net 74.0 um, routed with no DRC
marker, but setup at SS fell from +16.6 to -98.7 ps on the patch's own
paths: the bank select, which reaches the spares after 230 ps of its own
buffer tree, then ran through eight x1 spares that alternated between
clusters 03, 04 and 09, 65 to 115 ps each.

Fix in the RTL: both weights' bonuses are computed from the prior and the
weight is chosen last, behind the late bank select.

metal-tile-3 and metal-tile-4
-----------------------------

With the weight chosen last the new netlist held no net equal to release
1.2's bonus, so the patch rebuilt it: 47 gates, 78 cells, a net of 82.7 um
(refused). Kept as nets (``keep``), the halved bonuses became cuts at the
base's own D nets: 45 gates, 43 cuts, 70 cells, but the nearest-spare
assignment still strung chains across clusters, 89.0 um (refused).

Fix: after the nearest-spare pick the gates move to other free spares of
their masters, and swap, while that shortens the wiring (a net within a
tenth of the limit weighs twenty-fold).

metal-tile-5
------------

Longest net 67.7 um, no DRC marker, paths through the spares +184.6 ps at
SS, but the tile's worst setup fell from +16.6 to +9.9 ps at the stage: a
cut of the bank select had taken ``rebuffer2393``'s net, a BUFx2 that also
drives the set's mux on the worst path (setup report of the stage).

Fix: a router session on the base gives the setup slack at the driver of
every net that a cut may choose among (390 nets, the bank select's tree),
and a cut takes one with at least 60 ps, the shortest among those.

metal-tile-6
------------

The change of record.

::

    clusters 09 03 04 08 01 for 96 gates
    spares: several clusters: no single cluster holds the patch; 72 used, 616 free before
    longest added 67.7 um on _25751_, 0 over the limit
    spares used 72, pins moved 259, nets routed again 139
    router DRC markers 0
    instances 81950, changed 0
    eco check: 0 ends differ between build/eco_tile/final.v and build/eco_tile/synth.v (4096 random bits, ...)

=====================================  ==========  ==========
figure at the router stage             base        metal-tile-6
=====================================  ==========  ==========
setup SS (ps)                          +16.6       +16.9
hold SS (ps)                           +22.5       +22.5
hold FF (ps)                           +8.2        +8.2
setup SS through the spares (ps)       -           +109.7
=====================================  ==========  ==========

Layers. Routed on M2 to M4 alone (``set_routing_layers``), the stage left
2,757 DRC markers and rerouted thousands of nets, since every M5 wire of
the base lay outside the range. With the range on the touched nets alone
(``set_net_routing``) the router kept to it, but 12 of the 112 touched nets
had M5 wires in the base, which a rerouted net loses, so M5 cannot be held
at the tile; the change routes on M2 to M5 (plan, Release 1.3).

metal-top-1 to metal-top-3
--------------------------

The top's patch: 1 changed end (bit 5 of the loader's bus register), the
global ``P`` and the loader's copy, 6 gates, 13 cuts; 8 gates and 2
flip-flops from clusters 47, 06 and 71, longest net 52.2 um.

* metal-top-1: the SRAM-input hold list came from a router session with the
  cut resistances set, the SPEF written and read back, as runs/sram_hold.rst
  first proposed. Its worst SRAM input read +9.77 ps at FF, so no pin was
  padded: the router's extractor gives the router's figure whatever it
  writes.
* metal-top-2: the base extracted by OpenROAD as sign-off does
  (flow/extract_spef.tcl; the SPEF equals sign-off's of release 1.2 but its
  date line). Worst SRAM input +0.28 ps, one pin under +4.0, lane 1's
  sample SRAM ``we_in``, padded by spare_57_2 (BUFx2, 28 um of detour,
  estimated setup +467.9 ps). Routed on M2 to M5, the touched nets still
  changed M6 (21 nets) and M7 (10): their base wires ran there.
* metal-top-3: routed on M2 to M7; 11 spares, 37 pins moved, 33 nets
  routed again, no DRC marker, no instance changed, setup SS +19.3 and
  hold FF +9.8 ps at the stage as in the base, paths through the spares
  +287.6 ps setup SS and +27.1 ps hold FF. Its sign-off (``top-metal-1``,
  runs/make_signoff.rst) found that the patch loaded ``P`` on a write to
  241: a cut had taken release 1.2's load of ``K`` for the new load of
  ``P``, which no random word told apart.

metal-top-4
-----------

The change of record. Every cut and every reached end is now held to the
new netlist for every value of its leaves, by the solver where they are
more than 20 (the two loads differ on 30 leaves, which the solver shows in
0.1 s), so the patch builds its own decode of 244.

::

    changed ends 1, new registers 2, removed 0
    patch gates 13 from the new netlist, cut nets 25
    rare nets: 3 matched by every value of their leaves, 3 built anew
    matches of words refused by every value of their leaves or 262144 words of them: 10; ...
    spares: several clusters: no single cluster holds the patch; 23 used, 1760 free before
    longest added 54.2 um on eco_net_3, 0 over the limit
    PASS 1 pins padded by 1 spares
    spares used 24, pins moved 78, nets routed again 58
    router DRC markers 0
    instances 270974, changed 0

=====================================  ==========  ==========
figure at the router stage             base        metal-top-4
=====================================  ==========  ==========
setup SS (ps)                          +19.3       +19.3
hold FF (ps)                           +9.8        +9.8
setup SS through the spares (ps)       -           +287.3
hold FF through the spares (ps)        -           +27.0
=====================================  ==========  ==========

The tile's patch, run again with the same check, came out byte for byte
that of ``metal-tile-6``.

Release 2.0 as the base
-----------------------

Once release 2.0 was made, the stage took it as its base (``BASE_COMMIT``
``ceb72e2``): its period of 769 ps and tile synthesis options, and for the
top its final database, which holds the SRAM hold stage's buffers. Runs,
in a clone of the branch with an empty build:

* ``base-2-0``: ``make base`` built release 2.0 from its commit in 966 s,
  and ``make base-check`` found all twelve files of runs/base_layout.sha256
  (written from the release build of ``make-signoff-18``) byte for byte.
* ``base-tile-1``: ``make metal-tile`` with the tile rehearsal's
  patch (tests/cases/eco/tile_rehearsal.patch). The release's RTL
  synthesized to the base's netlist byte for byte; 23 spares from several
  clusters (560 free before), longest added net 39.9 um; 56 nets routed
  again, no instance of 82,356 changed, no router marker; setup +21.2 ps
  at SS and hold +8.1 ps at FF as the base, paths through the spares
  +121.3 and +37.0 ps. The eco check found no end of the new netlist
  differing from the patched layout.
* ``base-top-1``: ``make metal-tile metal-top`` with that patch and
  the top rehearsal's change made again on release 2.0's hub (both in
  tests/cases/eco/rehearsal_2_0.patch; release 1.2's
  top_rehearsal.patch no longer applies to the hub, which has the prior
  weight since release 1.3). From the base's final database (271,128
  instances): 21 spares (2,160 free before), longest added net 63.9 um;
  54 nets routed again, no instance changed, no router marker; setup
  +39.5 ps at SS and hold +6.0 ps at FF against +39.6 and +6.0; every one
  of 6,994 SRAM inputs over the aim of +4.0 ps at FF on the base (worst
  +4.95 ps), so no spare buffer padded one; 3 min 34 s for both levels.

Not run on these: the metal-only sign-off configurations
(``make signoff-tile-eco`` and ``signoff-top-eco``), the spare check and
the mask comparison. CI's cases of the stage (``make eco-check-test
eco-limit-test eco-moved-test base-check-test hold-spares-test``) passed on
the branch in the clone of ``ci-trial19``.
