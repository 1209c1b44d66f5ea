Spare cells
===========

Release 1.2 puts clusters of spare gates and flip-flops into both levels
(plan, Spare cells and metal-only ECO). The insertion (``flow/spares.tcl``)
runs after the timing-driven global placement; ``make spare-check`` measures
the result on each final DEF. Four layout runs decided the form it took.

tile-spares-1
-------------

Eleven clusters of 52 gates and four flops, inputs tied by the cluster's
own TIELOx1 cells, flops on the clock root. The first sign-off attempt
stopped in the netlist reader, because each tie net had its tie cell's name
(``spare_00_tie0``), which Verilog cannot hold twice::

    ERROR: Cannot add cell `\spare_00_tie0' because a signal with the same
    name was already created

The nets were renamed ``spare_NN_lowK``. The whole tile sign-off then gave
SIGNOFF PASS (28 checks): setup +23.1 ps at SS (release 1.1: +20.4), hold
+8.0 ps at FF, cell area 6,089.3 um2 (6,017.1), power 25.26 mW. The
structure and equivalence checks took the spares without an entry.

top-spares-1
------------

89 clusters of 18 gates and two flops at the top, the flops on the clock
port's net like every other register, so that the designed tree took them
into the slot trees. The ECO stage failed::

    setup slack SS (ps)          +4.2    -28.7
    slew violations               973        0
    Error: top_eco.tcl, 20 eco: the round left setup slack 4.2 -> -28.7 ps

Two causes. The slot trees now reached 176 flops spread over the die, which
made the latest slot later and moved every register's aim (and the
port-to-clock-gate path, whose gate is not moved, lost 13 ps); the tree
stage added 1,180 hold buffers against 709. Separately, one select net of
257 loads that met the slew limit only just at placement read 368 ps
against 320 after routing, since this placement gave it no rebuffering.

Fixes: the top's spare flops leave the slot trees and join the clock net of
their nearest register once the trees stand (``flow/top_cts.tcl``), and
placement repair keeps a 10% slew margin.

top-spares-2
------------

No slew miss at any stage, and the flops no longer moved the aim, but
routing gave +10.7 ps of setup and the ECO stage's 362 hold buffers, most at
the SRAM inputs of lanes 0 and 1, ended in 7,363 router markers (corner
spacing on M5 beside the macro pins at x = 35.5 um). The clock report of the
tree stage showed why the hold need had grown: the registers aimed at
495.9 ps at SS, since the slot trees came out faster, while every tile pin
already stood on the first net of its chain, so the tiles' registers trailed
the top's by about 68 ps at SS, against the plan's 20.

Fix: the registers aim no earlier than the latest tile's registers reached
from the first chain net, less the 20 ps lead (``flow/top_cts.tcl``).

tile-spares-2 and top-spares-3
------------------------------

The tile with the output budget of 130 ps (design review V2) and twelve
clusters, then the top with the aim above:

::

    clock aim, pass 2: registers at 561.6 ps at SS (496.1 by the registers, 561.6 by the tiles)
    clock aim, pass 2: registers at 317.7 ps at FF (278.2 by the registers, 317.7 by the tiles)

    check                      before    after
    setup slack SS (ps)         +20.4    +20.4
    hold slack FF (ps)           +6.0    +10.0
    router DRC markers              0        0

=====================================  =========  ============  ============
figure (router, then make clock-tree)  1.1        top-spares-1  top-spares-3
=====================================  =========  ============  ============
top setup SS after routing (ps)        +17.1      +4.2          +20.4
hold buffers at the tree stage         709        1,180         1,298
ECO stage cells                        56         3,113         50
tile lead on the top's registers, SS   47.5-58.2  -             25.5-36.5
tile lead, FF                          29.2-34.5  -             15.0-20.9
top register insertion SS (ps)         541.7      -             585.6
top register insertion FF (ps)         362.4      -             387.0
=====================================  =========  ============  ============

``make spare-check`` on these layouts: tile 12 complete clusters, 624 spare
gates (1.35% of its own cells), 48 flops, 96 ties, worst functional cell
28.9 um from a cluster; top 89 clusters, 1,602 gates (3.7%), 178 flops, 267
ties, worst cell 34.4 um; every rule passed. The top's own cells less taps
came to 43,356, 2,047 of them spares.

tile-spares-2 withdrawn
-----------------------

The tile's output budget of 130 ps changed the tile's synthesis (38,836
cells against 38,865), so the floorplan derived a tile 95.904 um wide in
place of 95.958, and the hand-off check's pin tables refused both LEFs (115
tile pins and 149 top pins moved). The budget went back to 100 ps, the
synthesized netlists came out byte for byte those of release 1.1 again, and
the tile's layout is that of ``tile-spares-1``. The lead window at SS is
then 6 to 36 ps, which ``top-spares-3`` missed by 0.5 ps (25.5 to 36.5 ps).

top-spares-4 to -6
------------------

``top-spares-4`` aimed the lead at 10 ps at SS and 20 ps at FF (the middle
of each window less what the routed lead read above its aim). Its setup
after routing was +12.3 ps, on the path from ``out_ready`` to the enable of
the output port's clock gate::

    clock network delay (propagated)    629.5   (port registers' mean)
    input external delay                420.0
    out_ready (in)                       58.9   (21.4 fF of port wire)
    u_hub.u_merger.u_port_gate.u_icg/CLK 404.7
    slack (MET)                          12.3

The gate sees the clock a whole gated tree (225 ps) before the mean that
the input budget counts from. The ECO stage, given the sign-off target as
its setup margin, found nothing to size on that path. In ``top-spares-5``
the gate aims its registers 10 ps after the slot's mean; routing left +4.5
ps elsewhere and the ECO stage repaired it to +30.9 ps (384 cells resized,
76 inserted, no router marker). But the placement's setup repair had
cleared every miss by sizing (-72.5 to +37.7 ps) and then buffered on to
+143 ps, adding 8,849 buffers, so the top's own cells came to 46,246,
over the 44,000 of the target. In ``top-spares-6`` that repair only sizes:
it cleared the same misses with 1,241 buffers against 9,339, routing left
+19.3 ps of setup, and the ECO stage added 114 hold buffers for +9.8 ps of
hold at FF. The top's own cells came to 40,880 (9,294 repeaters, 3,723
hold buffers, 2,024 spare cells), and ``make clock-tree`` passed every
bound: skew 34.3 and 33.0 ps, insertion 578.0 and 382.0 ps, SRAM leads
44.2 to 65.0 and 22.6 to 37.6 ps, tile leads 12.0 to 26.4 ps at SS and
7.7 to 14.7 ps at FF. This is the layout of release 1.2; its sign-off
(``make-signoff-11``) read +18.0 ps of setup and +0.3 ps of hold, the
latter on an SRAM input where the router had read +9.8 ps
(runs/make_signoff.rst).

On the layouts of release 1.2 (``make-signoff-11``) the check gives: tile
11 complete clusters, 572 spare gates (1.27% of its own cells), 44 flops,
88 ties, worst functional cell 30.2 um from a cluster; top 88 clusters,
1,584 gates (3.9%), 176 flops, 264 ties, worst cell 34.3 um; every rule
passes (runs/spares_tile.txt and runs/spares_top.txt).

Not checked here: the reach is measured to a cluster's centre, not to the
spare of the type that a change needs, and the functional cells are found
by their names in the synthesized netlist, so a cell that repair renamed is
not held to the reach.

tile-spares-3 and top-spares-7
------------------------------

Release 2.0's layout at 769 ps took the spare rules again. ``make
spare-check`` had held only the cells named in the synthesized netlist to
the reach, measured to a cluster's centre (design review, W1 and W2). Held
to every placed cell and measured to each master's nearest spare, the
flow's routed top of release 2.0 fails (run ``spares-reach-1``)::

    added after synthesis: 13777 cells, worst load_slew142952 62.94 um from cluster 63
    beyond 40.0 um: 151
    FAIL every placed cell within 40.0 um of a complete cluster (151 beyond: load_slew142952=62.9 ...)

Of the 151, 90 are slew repeaters, 30 length repeaters and 25 hold buffers.
Two SRAM clock drivers, a rebuffer, a capacitance repeater and two
synthesized cells (up to 44.3 um) make up the rest. The former check had
failed that layout on one synthesized cell only (42.3 um to the centre of
cluster 25). The routed tile passes, with its worst cell 33.4 um from a
cluster and 624 spare gates, 1.33% of its 46,758 own cells.

We found two causes, both on the placement with the former insertion (run
``spares-former-1``, same floorplans and 4 threads):

* The cover ran over the bins of the cells that global placement had
  placed. Repair, the tree and the hold fixes then fill long nets and
  channels that held no logic at insertion, and 12% of the top's row sites
  lay beyond 40 um of a cluster, up to 154.6 um away.
* Settling moved some sites onto a block (a tile or an SRAM), where no row
  takes a spare, and the legalizer spread those clusters over up to 48 um.

The insertion now covers every 2 um bin that holds a free row site, so a
cell that a later stage places lies within the cover too. A new site stands
at the Manhattan centre of the uncovered bins near the farthest one, on a
bin whose eight neighbours hold rows of the same region, and a cluster
whose site lies in a spine region joins the region's group (23 of the
top's 107). The check measures to the nearest free spare of each master of
one complete cluster and holds every placed cell, spares, ties, taps, fill
and decap aside.

=========================================  ========  =============  ========  ============
placement at 769 ps                        tile,     tile-spares-3  top,      top-spares-7
                                           former                   former
=========================================  ========  =============  ========  ============
clusters                                   12        10             91        107
spare gates                                624       520            1,638     1,926
spare flops, ties                          48, 96    40, 80         182, 273  214, 321
own cells                                  43,716    43,866         35,797    36,162
spare gates of own cells                   1.43%     1.19%          4.58%     5.33%
worst placed cell (um)                     33.1      33.7           59.4      36.6
placed cells beyond 40 um                  0         0              89        0
worst row site (um)                        33.7      36.2           154.6     37.2
farthest master from its site (um)         3.8       3.1            47.7      3.0
worst setup slack at SS (ps)               +12.3     +17.7          +41.9     +41.9
=========================================  ========  =============  ========  ============

The former columns are ``spares-former-1``. The row site and site figures
come from a measure by hand on the placed DEF (every row sampled at 1 um,
and the log's sites), not from a project check.

Not run: the tree, routing, ECO and final stages on these placements, so
the own cells at the end, the routed reach and the timing after routing are
not measured. If later stages add as many cells as in ``spares-reach-1``,
the top ends near 41,300 own cells (an estimate). The spares are PLACED and
not FIXED, so the legalizer of later stages may still move them. The worst
row site leaves 2.8 um of the reach for that at the top.
