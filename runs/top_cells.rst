Cells of the top by class
=========================

Run ``top-cells-1`` counted the top's own placed cells by class in the layout
of run ``make-signoff-3`` (commit ``76a0594``), and followed every chain of
buffers that repair added to see what it feeds. ``make cell-classes`` ran
``scripts/cell_classes.py`` on the top's ``3_place``, ``4_cts``, ``5_1_grt``
and ``final`` DEFs of that build (``CELL_CLASSES_DEF`` naming each), with the
build's synthesized netlist and the kit's LEFs. The tile's ``final`` DEF was
counted by the same script without the chains, since the groups below name
the top's hierarchy.

Classes
-------

Each standard cell gets the first class whose rule it meets. The SRAM
macros and the tiles are counted apart, and so are fillers and decaps, which
stay out of every total.

==================  ==========================================================
class               rule
==================  ==========================================================
fillers and decaps  master of LEF class ``CORE SPACER``
tap cells           master of class ``CORE WELLTAP``, name ``TAP_*``
row-end cells       master of class ``CORE WELLTAP``, name ``PHY_EDGE_ROW_*``
tie cells           master of class ``CORE TIEHIGH`` or ``CORE TIELOW``
functional          instance of the synthesized netlist (scan-swapped flops
                    keep their names), or ``remap*``, gates that setup repair
                    wrote in place of synthesized ones (1,016 synthesized
                    gates are gone and 1,041 ``remap`` cells are there)
clock cells         synthesized clock gates, ``clkbuf_*``, ``clkinv_*``,
                    ``clkload_*``, and the flow's ``sram_clock_*_driver`` and
                    ``port_clock_*_driver``
hold buffers        ``hold*``
repeaters           ``rebuffer*``, ``split*``, ``max_length*``,
                    ``load_slew*``, ``max_cap*``, ``fanout*``, ``wire*``,
                    ``input*``, ``output*``
unclassified        anything else, or one of the added names on a cell that
                    is not a buffer or an inverter; the script then exits 1
==================  ==========================================================

Every cell of the four top DEFs and of the tile found a class. The area is
the LEF size. Without tap and row-end cells the final top holds 9,489.3 um2,
the standard-cell area of run ``top-signoff4``, and the tile 6,141.1 um2, the
area of run ``tile-layout``.

Classes by stage
----------------

Counts and area in um2 of the top's own cells:

===================  =======  ========  =======  ========  =======  ========  =======  ========
class                3_place            4_cts              5_1_grt            final
-------------------  -----------------  -----------------  -----------------  -----------------
\                    cells    area      cells    area      cells    area      cells    area
===================  =======  ========  =======  ========  =======  ========  =======  ========
functional           25,101   4,468.3   25,129   4,470.2   25,129   4,471.6   25,129   4,471.6
- synthesized        25,000             24,088             24,088             24,088
- remapped           101                1,041              1,041              1,041
repeaters            33,487   3,640.6   32,540   3,149.7   32,540   3,171.5   32,540   3,171.5
- rebuffer           30,514             30,492             30,492             30,492
- max_length         2,182              1,257              1,257              1,257
- load_slew          706                706                706                706
- input, output      85                 85                 85                 85
hold buffers         0        0.0       12,077   1,002.5   20,863   1,749.2   20,863   1,749.2
clock cells          1        0.3       489      97.0      489      97.0      489      97.0
tap cells            2,932    85.5      2,932    85.5      2,932    85.5      2,932    85.5
row-end cells        15,280   445.6     15,280   445.6     15,280   445.6     15,280   445.6
tie cells            2        0.1       2        0.1       2        0.1       2        0.1
unclassified         0                  0                  0                  0
total                76,803   8,640.4   88,449   9,250.5   97,235   10,020.4  97,235   10,020.4
less taps, row ends  58,591   8,109.3   70,237   8,719.4   79,023   9,489.3   79,023   9,489.3
fillers and decaps   0                  0                  0                  215,781  53,085.7
===================  =======  ========  =======  ========  =======  ========  =======  ========

The clock cells of the final top are 453 tree buffers, 35 tap and branch
drivers and the merger's clock gate. The tile's final layout, for
comparison:

===================  ======  =======
class                cells   area
===================  ======  =======
functional           38,650  5,540.1
- synthesized        34,280
- remapped           4,370
repeaters            3,497   299.0
hold buffers         2,589   211.9
clock cells          509     90.0
tap cells            525     15.3
row-end cells        696     20.3
tie cells            0       0.0
total                46,466  6,176.7
less taps, row ends  45,245  6,141.1
fillers and decaps   34,399  2,636.6
===================  ======  =======

Both levels against the estimates
---------------------------------

The requirements estimate about 37,000 cells a tile, 22,000 in the top's own
logic and about 320,000 placed cells in all. With eight tiles:

================  =======  =================  ===========  =============
level             placed   less taps and      synthesized  estimate
                           row ends
================  =======  =================  ===========  =============
one tile          46,466   45,245             38,865       37,000
eight tiles       371,728  361,960            310,920      296,000
top's own logic   97,235   79,023             25,106       22,000
both levels       468,963  440,983            336,026      about 320,000
================  =======  =================  ===========  =============

The top also holds the 33 SRAM macros. Counted without taps and row ends,
as the total SLVT share of ``make-signoff-3`` was (440,983 cells), both
levels stand 38% over the estimate. The tile is 22% over, and its
functional cells alone are 4% over. The top's own logic is 3.6 times its
estimate, while its functional cells (25,129) are 14% over. Hold buffers,
repeaters and clock cells make 53,892 of the top's 79,023 cells.

Where the added buffers sit
---------------------------

Each chain runs from the driver of a net through the hold buffers and
repeaters below it to the pins where they end. A chain is placed in the
first group that fits what it feeds or what drives it, with logic looked
through to the next registers, ports or macro pins. Port registers are the
278 registers and the clock gate that the ``in_`` and ``out_`` ports reach
through logic, as many as the clock tree stage hangs on the port branch (230
registers, the merger's gate and its 48 registers). The span is the Manhattan distance from
the driver's pin to the farthest sink pin, from DEF placement and LEF pin
shapes.

============================  ======  =======  =======  =========  =======  ======  ======
group                         chains  hold     hold     repeaters  buffers  span    span
                                      (4_cts)  (final)  (final)    a chain  median  max
============================  ======  =======  =======  =========  =======  ======  ======
scan chains and scan enable   137     18       22       2,120      10       323.3   744.3
SRAM inputs                   3,196   7,967    8,601    15,988     8        153.8   209.6
tile inputs                   1,618   328      518      1,749      1        46.8    382.0
from tile outputs             2,685   2,073    9,594    293        3        1.7     138.2
port registers                559     1,651    1,861    824        3        42.7    329.0
spine registers               1,189   38       83       3,878      3        114.2   390.8
memory interface registers    2,768   2        184      7,656      3        116.5   521.3
other                         18      0        0        32         1        7.9     83.2
total                         12,170  12,077   20,863   32,540
============================  ======  =======  =======  =========  =======  ======  ======

Chains, buffers a chain (median) and spans in um are those of the final
layout. Every added buffer belongs to a chain. Taken one by one, by the pins
that end the tree below each buffer without looking through logic:

================================  =====  =========
pins below the buffer             hold   repeaters
================================  =====  =========
SRAM inputs only                  7,882  14,515
memory interface register D only  9,223  37
logic                             1,775  9,777
spine register D only             211    2,779
scan inputs (SI) only             971    227
port register D only              552    0
tile inputs only                  0      871
================================  =====  =========

Examples from the final layout (driver, buffers, sinks, span):

- ``_20897_`` from ``_38137_/Y``, an inverter behind a write-data register:
  8 repeaters, depth 5, three ``wd_in[130]`` pins of the lane's alpha
  macros and one gate, 154.7 um.
- ``_32779_`` from ``_50019_/Y``, a data gate behind a tile output: 9 hold
  buffers in a row to one scan flop's D, 3.7 um.
- ``_11438_`` from ``g_lane[0].g_alpha[2].u_alpha_ram.u_macro/rd_out[160]``:
  3 repeaters to one gate, 114.2 um.
- ``_22118_`` from ``_39358_/Y``, which inverts the ``advance`` register of
  lane 4's memory interface: 33 repeaters, depth 9, 347 sinks, 141.6 um.
- ``net296`` from ``g_lane[7].u_tile/scan_out[7]``: 21 repeaters to
  ``scan_out[63]``, 468.5 um.

What the counts show
--------------------

Repeaters. All of them were in place after placement, before the clock
tree (33,487 at ``3_place``). The clock tree stage's layout no longer holds
947 of them, 925 being ``max_length`` buffers right behind SRAM ``rd_out``
pins, and its setup repair rebuilt 963 cones of logic (the ``remap`` cells
grew from 101 to 1,041). The placement log reads ``Timing-driven:
repair_design delta area: 3061.931 um^2 (+78.92%)`` during global placement,
then ``Inserted 2510 buffers in 1989 nets`` from repair_design and
``Inserted 6861 buffers`` against ``Removed 6484 buffers`` from setup repair.
Most repeaters sit on wires that pass a tile:

- Write data to the SRAMs (14,515 repeaters on branches that end only at
  SRAM pins). Each write-data register of a lane feeds the same bit of its
  three alpha macros. Two of these stand west of the tile and one east of
  it, beyond the 96 um tile, while the registers sit in the west channel
  (lane 0: x 36.8 to 48.1 um, alpha macros at x 2.2 and 158.5 um). A chain's
  nearest SRAM pin lies a median 18.4 um from its driver and its farthest
  157.1 um. 5,624 repeaters lead only to the east macro and 4,242 to it and
  a west one.
- Read data from the SRAMs (6,098 repeaters on 2,493 chains into the memory
  interface's registers). 5,649 of them carry ``rd_out`` of the east alpha
  macro, median span 118.7 um.
- The spine (3,878). The hop from the middle stage to the tile's stage took
  1,636 repeaters on 525 chains (median 142.7 um), and the hub's nets to the
  first stage of every lane 880 on 67 chains (median 268.7 um).
- Scan (2,120). The ``scan_en`` tree took 792, the tiles' ``scan_out`` to the
  ports 672 on 64 chains and the ports' ``scan_in`` to the tiles 611 on 64,
  up to 745 um.

Hold at the SRAM inputs (8,601). The SRAM views have a library hold time of
50.0 ps against 5 to 6 ps for the registers (``4_cts_hold.rpt``), and the
taps aim each SRAM clock 40 ps ahead of the mean of its writers. Where the
tap lands early enough the SRAM needs almost no hold buffers. From the
clock tree check of ``make-signoff-3`` at FF, with the hold buffers on
branches that end at one SRAM alone (7,176 of them):

======================================  ======  ============
SRAM clock less its writers' mean, FF   SRAMs   hold buffers
======================================  ======  ============
-93.8 to -28.7 ps                       11      97
-18.2 to -4.0 ps                        10      2,806
-2.1 to +27.7 ps                        12      4,273
======================================  ======  ============

Lanes 0 and 2 lead by 37 to 94 ps and carry 35 and 44 hold buffers in the
group, lanes 1 and 4 to 7 carry 1,014 to 2,302 each. The east alpha macros
take few (202 on branches to them alone) even where their clock lags, since
their long wires already delay the data.

Hold at the tile boundary (9,594). The chains run from the tiles'
``alpha_wr_data`` (8,153 hold buffers) and ``sample_wr_data`` (1,046) into the
memory interface's write registers ``alpha_data_q`` (7,839) and
``sample_data_q`` (1,006), which stand a median 1.7 um from the tile pins,
so the buffers alone make the delay. The tile's FF abstract gives these
outputs 158 to 172 ps from its clock pin at the smallest slew and load. The
tree reaches the tile clock pins at 238.2 to 247.3 ps at FF and the top's
registers at 354.2 to 395.2 ps (mean 367.9). The write registers carry more
hold buffers the later their own clock comes against their tile's:

====================================  =========  ================
register's late arrival less the      registers  hold buffers a
tile clock pin's early arrival, FF               register
====================================  =========  ================
150 to 160 ps                         80         1.10
160 to 170 ps                         1,260      3.18
170 to 180 ps                         270        4.44
180 to 190 ps                         419        5.85
190 to 200 ps                         19         5.00
====================================  =========  ================

Lanes 1 and 7 (188 and 182 ps on average) carry 5.8 and 5.9 a register, the
others 2.5 to 3.7.

Hold margin. The route stage added 8,786 hold buffers, 7,521 of them at
the tile boundary. Global route left a worst hold slack of -3.1 ps, and
setup repair inserted 84 hold buffers on its way. The hold repair that
followed started with every endpoint met (+0.18 ps) and inserted 8,702 to
reach the flow's margin of 8 ps (``cts_hold_margin``), which comes on top of
the SDC's 8 ps of hold uncertainty:

.. code-block:: text

   [INFO RSZ-0046] Found 322 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.184 |   0.000 | g_lane\[0\].u_mem_if.alpha_data_q\[6\]$_DFFE_PP_/D
       final |     569 |    8702 |            0 |    +0.6% |   8.380 |   0.000 | g_lane\[7\].u_mem_if.alpha_data_q\[17\]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 8702 hold buffers.

The clock tree stage's hold repair started from -107.5 ps at
``u_hub.u_input_buffer.skid[74]$_DFFE_PP_/SI`` with 3,116 endpoints under the
margin and inserted 12,020 buffers, after 57 during setup repair. 971 hold
buffers end at scan inputs (SI) alone, on the direct paths from one flop of
a scan chain to the next.

Port registers (1,861 hold buffers). 994 sit on 114 chains from the stream
inputs to their registers (922 from ``in_data``). Their input delay is 0 ps
at the minimum from the mean clock arrival of all the top's registers, and
the port registers' own mean lies 12.6 ps after it at FF (380.5 against
367.9 ps). Another 565 sit ahead of the merger's ``port_llr`` registers.

Not checked
-----------

- Which command made each repeater is not known. The names (``rebuffer`` for
  most) do not tell the repair inside timing-driven placement from the
  stage's own repair_design and setup repair, and only the totals of the
  log lines above were read.
- The causes rest on counts set beside clock arrivals of the clock tree check
  and the tile's abstract, not on a timing report for each path. The SRAM
  views are typical only, so the 50 ps hold time and every SRAM figure are
  estimates.
- The groups are a first-match rule over what each chain reaches through
  logic. A chain that feeds an SRAM pin and a register counts with the SRAM
  inputs, and so does the memory interface's ``advance`` net with its 347
  sinks. The spans are Manhattan distances between pin shapes, not
  routed length.
- The tile's chains were not grouped, since the groups name the top's
  hierarchy. Its 2,589 hold buffers end mostly at register D pins (1,086)
  and scan inputs (1,280).
- The class rules rest on the names that the router and the flow give. A cell
  that another tool names differently would come out unclassified and stop
  the count, which the test case ``cell_classes_stray.def`` shows.

After the designed clock
------------------------

The same count on the top of run ``make-signoff-4`` (layout of commit
``c0aba4a``, ``make cell-classes`` inside ``make signoff``) gives 59,500 of
the top's own cells: 25,102 functional, 31,348 repeaters, 2,325 hold
buffers and 723 clock cells, 8,017.3 um2. The table against this run is in
runs/top_clock_designed.rst.
