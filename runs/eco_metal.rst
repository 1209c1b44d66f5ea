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
