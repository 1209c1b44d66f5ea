First synthesis
===============

The first full-size synthesis of both levels ran on commit a8441c3 (all RTL
committed), at the SS corner with the LVT and SLVT libraries, under the
functional constraints of each level. The tile was synthesized alone, and the
top with the tile as a black box and the SRAM macros from their Liberty views.

.. code-block:: text

   make synth-tile synth-top tile-count equiv-tile

Figures
-------

=====================================  ===========  ===========
figure                                 banjul_tile  banjul_det
=====================================  ===========  ===========
standard cells                         38,865       25,063
flip-flops                             4,295        7,822
clock gates (instantiated)             102          0
standard-cell area (um2)               5,151.0      3,802.4
SLVT cells                             4,837        7
SLVT share                             12.45%       0.03%
slack by the layout estimate (ps)      +1           +6
worst slack, ideal clocks (ps)         -94.6        -98.3
=====================================  ===========  ===========

The top's area above leaves out its 33 SRAM macros (39,857.7 um2), and its
count leaves out the 8 tile instances. The synthesis plans for a layout: it
counts wires, the clock tree and the buffers that placement will add, and
builds each level to just meet 833 ps under that estimate, with register paths
5% longer than the constraints' derate. The second slack is the synthesis
tool's own timing of the netlist as written, with ideal clocks, wires by
fan-out and the high-fanout nets not yet buffered, so it is pessimistic. Its
worst paths are listed below.

* Tile: from ``backward_load[3]`` through the LLR combiner's alpha and beta
  rebasing adders to ``u_combiner.group_1[1][7]``. By the estimate the
  tightest path is inside the backward BMU (``error_1`` to ``distance_2``),
  with 1 ps to spare.
* Top: from ``out_ready`` (420 ps input budget) to the merger's output
  registers ``u_hub.u_merger.port_llr[*]``. By the estimate the tightest path
  is the memory interface's 3:1 read mux (``read_mux_q`` to
  ``alpha_read_q``), with 6 ps to spare.

Cells by kind
-------------

=========================  ===========  ===========
kind                       banjul_tile  banjul_det
=========================  ===========  ===========
flip-flops                 4,295        7,822
clock gates                102          0
inverters and buffers      7,801        8,030
adders (FA, HA, MAJ)       5,236        12
XOR and XNOR               2,378        10
AND, OR, NAND, NOR         7,664        394
AND-OR and OR-AND          11,388       8,793
tie cells                  1            2
=========================  ===========  ===========

(``scripts/cell_summary.py`` on each netlist.)

Tile count
----------

We take the placed count as the synthesized count plus 10% for the buffers,
the tree and repair that layout adds. The top was synthesized at each count,
since its memory interfaces, spine and merger grow with it
(``build/tile_count.txt``).

=====  ============  =======  ===========  =======  ==========
tiles  tiles x tile  top own  synthesized  placed   off target
=====  ============  =======  ===========  =======  ==========
5      194,325       16,153   210,478      231,526  -88,474
6      233,190       19,057   252,247      277,472  -42,528
7      272,055       22,071   294,126      323,539  +3,539
8      310,920       25,063   335,983      369,581  +49,581
=====  ============  =======  ===========  =======  ==========

Seven tiles bring the total nearest 320,000 placed cells. Eight tiles (the
RTL's default) land 15% over.

Equivalence
-----------

The synthesized tile (before scan) was proved equal to its RTL in 53 s, with
no input held. The RTL leaves ``u_combiner.group[*][139:70]`` undriven, so
those bits were taken as don't-care. The same job on a copy of the netlist
with ``out_llr_valid`` inverted failed as it must (80 s). A first such copy,
with one XOR gate of the adder logic turned into an XNOR, was still undecided
after 32 minutes and was stopped, so a fault deep in the datapath may take the
checker much longer than the proof does.

Not checked
-----------

* No layout ran on these netlists here, so the estimate and the 10% growth
  are unconfirmed.
* The SRAM paths of the top are timed on typical-only views with a 10%
  derate, so the top's slack near the macros is an estimate.
* The tile's scan chains are not stitched yet. Equivalence after stitching
  (``scan_en`` held at 0, scan outputs removed) has not run.
