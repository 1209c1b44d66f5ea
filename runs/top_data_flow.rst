Data flow of the top by net group
=================================

The top carries three kinds of long wire: the write and read buses between
each lane's memory interface and its three metric macros, the spine from the
hub to the tiles, and scan. Run ``net-groups-1`` measured how much of the
top's repeaters, wire, slack and power each of them takes, on the layout of
release 1.0.

Run
---

``make net-groups`` (``scripts/net_groups.py``, ``scripts/net_groups.tcl``)
ran at commit ``b6d5d30`` on the build of release 1.0 (commit ``50acd12``),
read through links from a scratch build folder:

* the routed DEF ``banjul_det/final.def``, the synthesized netlist and the
  tile's LEF, for groups, repeaters, wire and spans;
* ``banjul_det/3_place.odb``, timed at SS with the estimates that the
  placement stage used (the kit's ``set_wire_rc`` values on every layer,
  routing layers M2 to M7, ideal clocks);
* ``banjul_det/5_3_eco.odb`` with the sign-off extraction
  ``signoff/banjul_det/parasitics/SS.spef``, at SS with propagated clocks;
* the sign-off run's ``report.json`` and ``power/instances.tsv`` (workload,
  TT).

The script printed ``NET GROUPS PASS banjul_det: 69318 nets in 13 groups``
in 23 s. The groups sum to the DEF's routed wire exactly: 1,534,748.7 um
and 763,164 vias.

Groups
------

Every signal and clock net is given to one group. A net with repeaters or
hold buffers below it forms a tree with them, and each net of the tree is
judged by the pins that end the tree below that net, logic not looked
through, and by what drives the tree's root. A buffer counts with the group
of the net it drives. The first rule that holds takes the net:

=====================  ====================================================
group                  rule
=====================  ====================================================
clock                  a net of the clock tree (``USE CLOCK``, or driven by
                       the tree's cells or the ``clk`` port), or one that
                       ends at clock pins alone
alpha read A, B, C     the tree's root is driven by ``rd_out`` of metric
                       macro ``g_alpha[0]``, ``[1]`` or ``[2]`` of a lane
alpha write A, B, C    ends at inputs of one metric macro of the lane
alpha write A+B+C      ends at inputs of two or three of them
sample port            driven by the sample macro or the tile's
                       ``sample_*`` pins, or ends at either
tile alpha pins        driven by the tile's ``alpha_*`` outputs or ends at
                       its ``alpha_rd_data`` inputs
scan                   driven by a ``scan_in`` port or a tile's
                       ``scan_out``, or ends at scan pins (SI, SE, the
                       ports and the tiles' scan pins) alone
spine                  driven by a ``u_down_*`` or ``u_up_*`` register or a
                       tile's ``out_llr*``, or ends at such a register's D
                       or a tile's ``in_*`` pin
other                  the rest: the hub, the memory interfaces' own logic,
                       the reset tree and the configuration store
=====================  ====================================================

A, B and C are found by instance name. In every lane of this layout A
(``g_alpha[0]``) and B (``g_alpha[1]``) stand stacked west of the memory
channel, B 49.7 um above A, and C (``g_alpha[2]``) stands east of the tile
(lane 0: x 2.2, 2.2 and 158.5 um, tile at 50.5 um). A write bit of a lane
feeds the same pin of all three macros, so its root net is "A+B+C" and the
branches that repeaters split off towards one macro count with that
macro.

Repeaters and wire
------------------

Buffers by the prefix of their name, and routed wire in um by layer (M1
carries none):

=================  ======  ========  ======  =====  =====  =========  =======  =======  =======  =======
group              nets    rebuffer  limits  other  hold   wire       M2-M4    M5       M6       M7
=================  ======  ========  ======  =====  =====  =========  =======  =======  =======  =======
alpha write A      1,026   870       48      0      44     6,872      5,477    522      666      207
alpha write B      1,970   1,522     9       0      375    19,730     9,441    6,109    2,309    1,872
alpha write C      6,130   5,855     200     0      11     237,986    40,803   9,094    147,970  40,119
alpha write A+B+C  7,743   5,358     337     0      0      222,768    70,276   47,586   70,392   34,514
alpha read A       2,048   0         0       0      0      14,573     7,977    4,254    1,504    838
alpha read B       2,052   0         4       0      0      113,179    34,786   47,773   10,995   19,625
alpha read C       6,911   4,680     183     0      0      308,471    160,637  25,374   101,662  20,798
sample port        2,939   603       14      0      130    60,821     26,826   22,570   2,802    8,622
tile alpha pins    5,164   921       3       0      0      96,758     43,656   27,156   9,403    16,543
spine              8,372   4,972     146     0      97     225,695    114,948  44,028   26,114   40,605
scan               3,371   2,473     22      11     728    71,861     36,927   10,069   8,605    16,260
clock              724     0         0       0      0      21,366     8,011    1,504    6,037    5,814
other              20,868  3,026     13      78     940    134,669    95,749   17,189   16,411   5,319
total              69,318  30,280    979     89     2,325  1,534,749  655,512  263,228  404,871  211,137
=================  ======  ========  ======  =====  =====  =========  =======  =======  =======  =======

"Limits" are the ``max_length`` (248) and ``load_slew`` (731) buffers that
repair buffers by the slew, capacitance and length limits; no ``max_cap``,
``fanout`` or ``split`` buffer is left. "Other" are the port buffers
(``input``, ``output``). The 33,673 buffers are the 31,348 repeaters and
2,325 hold buffers of the cell count of ``make-signoff-4``.

The writes to macro C and the shared write nets hold 11,761 buffers, 35% of
the top's, and 460,754 um of wire, 30% of it. With the reads from C (4,863
buffers, 308,471 um) the far macro takes half of the top's buffers and
wire. Reads from A need none, and reads from B, over 50 um of M3 and M5 up
the stack, four.

Spans and slack
---------------

The span is the Manhattan distance from a tree's driver pin to its
farthest sink on the group's nets. Slack is the worst and median setup
slack at SS of the group's endpoints: SRAM inputs, and the D pins of
the memory interfaces' and the spine's registers. An endpoint on an
"other" net (a register behind its enable multiplexer) takes the group of
the nets that feed its logic within three cells, and where the reads of
several macros meet there, the macro farthest from the register. So every
read register counts with C or, in 30 cases, B, and "alpha read A" has none.

=================  ======  ======  =====  =====  ======  ======  ======  ======
group              trees   span    span   ends   placed  placed  routed  routed
\                          median  max           worst   median  worst   median
=================  ======  ======  =====  =====  ======  ======  ======  ======
alpha write A      918     50.3    187.1  919    277.1   531.2   205.9   446.5
alpha write B      1,598   16.4    181.7  1,599  187.8   606.8   197.9   515.8
alpha write C      2,112   163.1   188.7  2,148  146.3   431.0   112.9   334.6
alpha write A+B+C  1,777   56.7    137.5  1,708  392.3   559.6   323.7   470.4
alpha read A       2,048   4.9     40.2   0      \-      \-      \-      \-
alpha read B       2,048   50.7    64.0   30     139.8   242.6   204.2   256.3
alpha read C       2,048   118.9   148.0  2,018  140.3   268.8   117.0   253.3
sample port        2,192   25.7    77.0   1,680  168.4   385.5   147.2   358.2
tile alpha pins    4,240   14.1    154.4  2,212  132.4   272.6   142.5   255.2
spine              3,150   33.1    416.7  1,500  121.1   453.3   92.7    433.2
scan               653     16.7    747.2  0      \-      \-      \-      \-
clock              724     6.0     143.8  0      \-      \-      \-      \-
other              16,825  1.5     210.5  94     210.2   650.2   181.0   551.4
=================  ======  ======  =====  =====  ======  ======  ======  ======

Spans are in um and slacks in ps. The 74 SRAM pins in "other" are the
configuration store's. The session's worst slack over every endpoint was
+104.9 ps at placement (the stage's own figure) and +4.6 ps routed. The
sign-off command's figure for this layout is +18.6 ps, and the two routed
figures were not reconciled. Every figure on an SRAM path rests on the
typical-only SRAM views and is an estimate.

Wire model
----------

The placement stage times wires with the kit's single ``set_wire_rc``
signal values on every layer: 32.32 ohm/um and 0.173 fF/um (the session
read them back from the estimator). The sign-off extraction of the three
longest routed nets led by each layer (60% or more of their length on it)
gives:

==========  =====  ======  =====  ===================================
leading     nets   ohm/um  fF/um  examples
layer              (sum)   (sum)
==========  =====  ======  =====  ===================================
M2          3      28.40   0.134  reads from C, 126 to 137 um
M3          3      33.58   0.171  spine, 68 to 102 um
M4          3      23.06   0.142  reads from C, 114 to 126 um
M5          3      19.70   0.090  scan, 107 to 111 um
M6          3      16.28   0.152  shared writes, 213 to 233 um
M7          3      16.90   0.159  clock arms and a spine net, 170 to
                                  180 um
==========  =====  ======  =====  ===================================

On the upper layers, where most of the long write and read wire runs (62%
of the wire to C is M6), the routed resistance is half the estimate and
the capacitance 8 to 12% lower, so a wire's RC delay there is 2.1 to 2.3
times shorter than the placer reckoned.

Power
-----

The sign-off run gives 423.6 mW in all: 370.4 mW for the macros (the tiles
and SRAMs; the instance table holds 112.2 mW for the 33 SRAMs and none for
the tiles) and 53.2 mW for the top's own cells, of which 9.7 mW clock,
15.3 mW sequential and 28.3 mW combinational. Internal, switching and
leakage power of the cells and SRAMs in the table are 134.8, 26.3 and
4.3 mW. The instance table shares out the 53.2 mW of own cells by group:

=================  =======  =========  =====  =====  =====
group              buffers  registers  clock  other  all
=================  =======  =========  =====  =====  =====
alpha write A      0.73     0.00       0      0.02   0.75
alpha write B      1.45     0.00       0      0.02   1.47
alpha write C      7.21     0.07       0      0.02   7.29
alpha write A+B+C  6.75     0.00       0      0.68   7.43
alpha read A       0.00     0.00       0      0.00   0.00
alpha read B       0.00     0.07       0      0.00   0.07
alpha read C       2.26     4.27       0      0.00   6.52
sample port        0.24     2.11       0      0.38   2.73
tile alpha pins    0.78     4.61       0      1.12   6.50
spine              1.60     3.52       0      0.20   5.31
scan               1.32     0.00       0      0.00   1.32
clock              0.00     0.00       9.68   0.00   9.68
other              1.21     0.68       0      2.30   4.19
total              23.53    15.30      9.68   4.73   53.25
=================  =======  =========  =====  =====  =====

Registers count with the group of their D pin as in the slack table, so the
write-data registers are under "tile alpha pins" and the read registers
under "alpha read C". The buffers draw 23.5 mW, 44% of the top's own power,
and the writes to C and the shared write nets 14.0 mW of it.

Cause
-----

The placement stage's log (tools/README.rst, Log excerpts) shows three
buffering steps. The placer's timing-driven pass grew the cell area by
3,061 um2 (+79%) with its own gain-based buffering, after which its
timing iterations read a worst slack of +12 ps and better. Repair of the
slew, capacitance and length limits then inserted 2,453 buffers, and setup
repair, from two failing endpoints at spine registers, removed 4,652
and inserted 2,958.
At the end of placement the top holds 30,319 ``rebuffer`` cells against
1,033 buffers named by a limit. Even if every buffer of both repairs had
that name, at least 24,900 of them come from the placer's pass.

The figures say that these repeaters are not needed for timing. Every
group's worst endpoint keeps at least 92.7 ps after routing, the far
writes 112.9 ps, and the medians are 250 to 520 ps. The placer buffered by
a wire 32 ohm/um and 0.173 fF/um on every layer, while the long wires were
routed on M5 to M7 at half that resistance, so it saw the far-macro buses
about twice as slow as they are. Only the 979 limit buffers and the 2,325
hold buffers were asked for by a rule. The rest follow the placer's
gain-based buffering, which plans every long net by its load whatever its
slack, and they sit where the wire is longest: the east macro C, the
spine hops and scan.

Changes for release 1.1
-----------------------

Each cause was fixed where it arises, and each idea was judged at placement
(cell count, the placer's estimate of routing) before a route. The runs were
made with the flow's make targets at four threads, in ``build/`` or in a
scratch copy of it, and counted with ``make cell-classes``.

1. Floorplan by the data flow (run ``top-dataflow-1``). Macro C and the
   sample macro moved to the east side of the memory channel, facing A and
   B across it, with the tile and a clock corridor east of them (the
   plan's Floorplan section). The tile's alpha and sample ports all moved
   to its west edge. The placer was told to leave the netlist alone, nets
   over 60 um were held to M5 to M7, and placement was estimated with the
   kit's extraction rules. At placement: 20,100 repeaters (33,487 in
   release 1.0), 45,227 own cells less taps and row ends (58,591). The
   placement's routing estimate foresaw a detailed route that would not
   close at the macros' pin edges, where the tile's ports, in the order
   that the tile's own placement had given them, crossed the channel to
   reach bits of the macros anywhere along it.
2. Estimates (probes on the global placement of ``top-dataflow-1``, repair
   of the limits alone, buffers it inserted):

   ==============================================  =======
   estimate                                        buffers
   ==============================================  =======
   extraction rules, long nets on M5 to M7         21,774
   extraction rules, no long nets                  21,985
   kit's wire values, long nets                    15,915
   kit's values, M5 to M7 at the routed figures    15,823
   the same, long nets from 30 um                  15,294
   ==============================================  =======

   The extraction rules cost about 6,000 buffers over the kit's values at
   this stage; the routed figures for the upper layers cost nothing. The
   kit's values were kept, with the routed figures on the upper layers
   (review F5 later kept M5 at the kit's value).
3. Tile pins in bit order (run ``top-dataflow-2``). The tile's west pins
   stand in bands, each bus in bit order level with the macro pins that it
   meets. At placement: 11,729 repeaters, 36,864 own cells, and no warning
   from the routing estimate. Routed, after the ECO stage: 41,397 own
   cells (12,024 repeaters, 3,520 hold buffers), 1,073,530 um of wire,
   +30.1 ps of setup at SS and +3.8 ps of hold at FF by the router's
   extraction. The clock tree check failed: the west column's SRAM clocks
   led their writers by as little as 2.6 ps at FF (review F1).
4. Clock corridors beside the memory channel (run ``top-dataflow-3``). Own
   cells 40,846, hold buffers 3,087, SRAM leads 41.4 to 66.1 ps at SS and
   23.2 to 40.4 ps at FF, skew 27.7 and 24.5 ps.
5. M5 back at the kit's value (run ``top-dataflow-4``): 41,093 own cells
   (12,729 repeaters, 2,516 hold buffers), +17.1 ps setup at SS and +5.8 ps
   hold at FF by the router, SRAM leads 41.8 to 64.5 and 23.4 to 39.6 ps,
   skew 26.9 and 23.7 ps.
6. Hold margin of the top's ECO (scratch rounds on ``top-dataflow-4``). The
   sign-off run of ``top-dataflow-2`` (``top-signoff5``) read hold at FF
   5.5 ps under the router (-1.7 ps, eight ends on lane 6's spine), as
   release 1.0's had read it 5.0 ps under. With a margin of 9 ps the round
   inserted 20 buffers and reached +6.8 ps, with 10 ps 56 buffers and
   +9.7 ps, and with 11 and 12 ps it lost 0.1 ps of setup and the stage
   refused the result. The top's ECO margin is 10 ps.

The tile was laid out anew for each pin change (runs ``tile-pins-1`` to
``-3``). With the sample port moved to the west edge, the router read
+9.8 ps of setup at SS against +15.4 ps before, on the same BMU paths from
the feed's bank register; setup repair then aimed at 15 ps, the sign-off
target, and read +19.2 ps; with the pins in bit order, +13.4 ps. The tile's
sign-off run of the last (``tile-signoff3``) passed every check but the
record: setup +20.4 ps at SS, hold +7.3 ps at FF, 25.2 mW, 6,017.1 um2 of
cells (6,142.0) and 208,720 um of wire (195,270), the west ports' wire now
running along the edge inside the tile.

``top-signoff5`` gave the first figures of the new floorplan from the
sign-off command: setup +24.3 ps at SS, 414.6 mW at the workload of which
43.6 mW are the top's own cells (clock 9.7, sequential 15.8,
combinational 18.2), static IR drop 1.96%, DRC, LVS, routing and clocks
passing; it failed on the hold above and on the record, whose figures were
release 1.0's. No RTL change was needed: every cause lay in the floorplan,
the tile's pin order, the placement flow or its estimates.

After: release 1.1
------------------

Run ``net-groups-2`` is the ``net-groups`` step of ``make-signoff-6``
(commit ``5d80edb``), on the routed top that became release 1.1, with that
run's sign-off extraction and power. The groups sum to the DEF's routed
wire exactly. Buffers of all kinds (repeaters and hold buffers) and routed
wire in um, by group, against ``net-groups-1``:

=================  =======  =======  =========  =========  =====  =====
group              buffers  buffers  wire       wire       mW     mW
\                  1.0      1.1      1.0        1.1        1.0    1.1
=================  =======  =======  =========  =========  =====  =====
alpha write A      962      380      6,872      1,944      0.75   0.29
alpha write B      1,906    1,878    19,730     55,064     1.47   2.42
alpha write C      6,066    90       237,986    947        7.29   0.08
alpha write A+B+C  5,695    1,679    222,768    149,537    7.43   6.16
alpha read A       0        0        14,573     18,739     0.00   0.01
alpha read B       4        2        113,179    105,375    0.07   4.51
alpha read C       4,863    66       308,471    36,097     6.52   0.02
sample port        747      526      60,821     57,583     2.73   2.61
tile alpha pins    924      1,464    96,758     185,549    6.50   8.14
spine              5,215    3,324    225,695    211,465    5.31   4.87
scan               3,234    2,706    71,861     72,979     1.32   1.14
clock              0        0        21,366     19,608     9.68   9.56
other              4,057    3,186    134,669    147,985    4.19   4.03
total              33,673   15,301   1,534,749  1,062,870  53.25  43.82
=================  =======  =======  =========  =========  =====  =====

The power column is the top's own cells by group from the sign-off run's
instance table (registers count with the group of their D pin, so the read
registers moved from "alpha read C" to "alpha read B", the macro now
farthest from them). The writes and reads of macro C, 10,929 buffers and
546,457 um of wire in release 1.0, now take 156 buffers and 37,044 um. The
tile's own ports took what C gave up in part: they now cross macro C or the
sample macro (185,549 um, 1,464 buffers), and macro B, 49.7 um up the
stack, carries most of the remaining write buffers. The spine lost a third
of its buffers to the upper layers. Every group keeps at least 85.9 ps of
setup on the routed layout (the spine; memory paths 102.3 ps and more), and
the session's worst endpoint is 21.9 ps, an input port path of the hub.

Routed wire led by M6 and M7 was extracted at 13.3 and 14.2 ohm/um and
0.125 and 0.138 fF/um in this run, below the 16.5 ohm/um and 0.155 fF/um
that placement now takes for those layers (from the longer nets of
release 1.0), so the placement estimate stays on the safe side.

Not checked
-----------

- Which step inserted each ``rebuffer`` cell is not known from the names,
  so the split between the placer's pass and setup repair rests on the
  log's counts.
- The routed session's worst slack (+4.6 ps) differs from the sign-off
  figure (+18.6 ps) for the same layout and extraction; the reason was not
  looked into. The group figures are all above +90 ps either way.
- The R and C per um come from 18 nets, three for each leading layer. The
  SS, TT and FF extractions of this build are one file each, the same
  size, and only SS was read.
- Nets are grouped by the pins at the ends of their own buffer tree, so a
  net that ends only in logic goes by its driver or to "other". Endpoints
  of the read registers go to the farthest feeding macro by rule, not by
  their worst path's startpoint.
- The power by group counts only the top's own cells. The tiles' share of
  the macro power is not in the instance table.
- ``make net-groups-test`` runs the script's cases. The timing sessions
  were seen to stop on a missing extraction (``NET_GROUPS_SPEF`` naming an
  absent file), but that case is not in the test, since the sessions need
  a placed and a routed top.
