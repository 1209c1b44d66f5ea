The 1300 MHz grade
==================

Release 2.0 adds a 1300 MHz grade (769 ps) to the same block on new base
layers. Before any change we timed release 1.3's signed layout at 769 ps,
and sorted what fails into the design's path classes. The runs below are
in order; the table of every run is in `runs.rst`_.

grade-baseline: release 1.3 at 769 ps
-------------------------------------

Run ``grade-baseline`` judged the layouts of release 1.3 (commit 02b98db,
the tile and top of ``make-signoff-13``) with the 1300 limits: ``signoff run
--only timing`` at each level, with configurations that named release 1.3's
layout files and the functional mode's period at 769 ps, and ``make
flat-timing`` at ``CLOCK_PERIOD_PS=769`` on the sign-off runs' netlists and
parasitics. The sign-off extraction served all three. ``make path-classes``
then listed every endpoint under +30 ps of setup at SS and under +10 ps of
hold at FF, and sorted them by ``scripts/path_classes.py``.

Sign-off's timing group at 769 ps::

  tile  FAIL slack  setup/func/SS: -0.040732 ns, backward_restart[3] to
                    u_combiner.group_1[1][62]; 543 of 8694 endpoints miss
  top   FAIL slack  setup/func/SS: -0.046287 ns, out_ready to
                    u_hub.u_merger.port_full; 103 of 25952 endpoints miss
                    min_period/func/SS: -0.04708 ns, g_lane[0].u_tile/clk
  both  PASS parasitics, electrical, corners

Flat timing (``make flat-timing``): SS func -45.80 ps (4,551 endpoints),
FF func +114.34 / hold +4.92 ps, SS and FF shift pass (setup +6,004.79 ps,
hold +23.02 ps). Hold does not depend on the period, so it is release 1.3's.

Classes, setup at SS in ps (``ends`` counts endpoints under +30 ps,
``missed`` those under 0; the flat counts are for all eight tiles):

==============  =====  ===========  ======  ===========  ======  ===========
class           tile                 top                 flat
--------------  -------------------  ------------------  -------------------
\               ends   worst        ends    worst        ends    worst
                (miss)               (miss)              (miss)
==============  =====  ===========  ======  ===========  ======  ===========
loops           27     +9.90        -       -            216     +9.90
                (0)                                      (0)
ACS control     259    -20.58       -       -            2,072   -20.58
                (101)                                    (808)
BMU             371    -40.83       -       -            2,968   -40.83
                (313)                                    (2,504)
LLR combiner    151    -40.77       -       -            1,208   -40.77
                (142)                                    (1,136)
tile ports      0      over +30     0       over +30     0       over +30
top ports       -      -            197     -45.80       197     -45.80
                                    (103)                (103)
SRAM paths      -      -            0       over +30     0       over +30
spine           -      -            0       over +30     0       over +30
scan (shift)    0      pass         0       pass         0       +6,004.79
==============  =====  ===========  ======  ===========  ======  ===========

Hold at FF is unchanged: the SRAM inputs keep +4.92 ps (313 inputs under
+10 ps, estimate), the tile's port registers +7.77 ps, the top's port
registers +8.63 ps.

The worst path of each failing class, read in full:

* BMU, ``u_acquisition_feed.bank`` to ``u_acquisition_bmu.error_1[33]``,
  -40.8 ps. The bank select is launched at 232.1 ps and the error register
  is clocked at 193.1 ps: the feed's step gate hangs four buffers down a
  leaf of the tree, and its registers sit two buffers below the gate,
  while the BMU's gate hangs off the first leaf. The select then fans out
  to all lanes through five buffers (127 ps) before the first gate. The
  rest is the distance arithmetic (full adders and a carry tree, 478 ps).
* LLR combiner and ACS control, ``backward_restart[3]`` to
  ``u_combiner.group_1[1][62]`` (-40.8 ps) and to
  ``u_backward_acs.state_metrics[16]`` (-20.6 ps). The same kind of skew:
  the pipe gate's branch is a level deeper than the combiner's and the
  arrays', so the restart and load registers launch 36 to 37 ps after the
  registers that they feed.
* Loops, ``u_acquisition_acs.state_metrics[32]`` to ``[4]``, +9.9 ps: the
  loop keeps about 10 ps at 769 ps, as expected.
* Top ports, ``out_ready`` to ``u_hub.u_merger.port_full`` (-45.8 ps) and
  ``in_valid`` to ``u_hub.u_input_buffer.skid[37]`` (-45.5 ps, 98 of the
  103 missed endpoints are the input buffer's head and skid registers).
  The input delay counts from the late mean of the tree (626.5 ps with the
  5% late derate) and the register is clocked early (559.4 ps with the 5%
  early derate), so 67 ps of the period goes to OCV on 590 ps of tree. On
  the ``out_ready`` path two gates take 44 ps and six hold buffers take
  134 ps: the same derates at FF ask about 50 ps of data delay for hold.
  ``in_valid`` drives the enables of all 98 data registers through a
  16-fanout buffer tree (170 ps) before the hold buffers.
* The top's ``min_period`` on each tile's clock pin is the tile's own
  figure (816 ps at SS, from release 1.3's views), so it follows the tile.

Fix by class (decided in the plan, Speed grade 1300):

==============  ==================================================================
class           fix
==============  ==================================================================
BMU             synthesis at 769 ps; clock tree (the feed's bank register moved
                up its branch where it launches late); SLVT by slack
LLR combiner    clock tree (the pipe gate's launchers moved up their branch);
                synthesis at 769 ps; SLVT by slack
ACS control     as the combiner
loops           none needed at SS; SLVT by slack only if the new layout
                takes the margin
top ports       clock tree (shorter top insertion), port registers at their
                pins with the least logic in front of them, SLVT on that logic
SRAM paths,     none needed for setup; hold at the SRAM inputs timed on
spine, scan     sign-off's extraction (below)
==============  ==================================================================
