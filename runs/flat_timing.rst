Flat timing across the tile boundary
====================================

Run ``flat-timing``: ``make -f Makefile -f scripts/flat_timing.mk
flat-timing`` times banjul_det as one design, with every copy of the tile
given its own parasitics. The sessions run in the router on its OpenSTA
commands (``scripts/flat_timing.tcl``), one for each corner and mode, and
``scripts/flat_timing.py`` reads their reports and gives the verdict. The
figures come from the scripts as of commit ``14b945c``.

Sources
-------

=============  =============================================================  ==================================
level          netlist and parasitics                                         origin
=============  =============================================================  ==================================
tile           ``build/signoff/banjul_tile/layout/final.v``,                  the tile's whole sign-off run of
               ``parasitics/SS.spef`` and ``FF.spef``                         02:54 UTC (SIGNOFF PASS)
top            ``build/flat_timing/top/layout/final.v``,                      a copy of the sign-off export and
               ``parasitics/SS.spef`` and ``FF.spef``                         extraction of the top routed at
                                                                              03:20 UTC, from a timing-only
                                                                              sign-off run started at 03:23
top (earlier)  ``build/flat_timing/dev/banjul_det.v`` and ``parasitics/``     the top routed at 01:14 UTC,
                                                                              written and extracted by the
                                                                              router in a scratch session
=============  =============================================================  ==================================

The top's copy was taken because the timing-only run's folder is emptied
whenever that run is started again. The top's whole sign-off run had not
started when this record was written, so the make file's default paths
(``build/signoff/banjul_det/...``) were not yet used. For the earlier top
the router's extractor ran with the cut resistances that sign-off sets and
with ``-allow_connection_faults``, because eight nets touch other metal at
the 72 router violations of that layout. ASAP7 has one set of RC rules, so
each level's SS and FF SPEF files are the same file.

Session
-------

Each session reads the kit's Liberty for its corner only (LVT and SLVT, the
five groups of each) and the three SRAM views, which exist at the typical
corner alone. Every SRAM arc is therefore an estimate, and the SDC's 10%
derate on the macros stands in for the missing corners. No LEF is read, so
the design links with the tile kept as a level of hierarchy. The tile
instances are found by their master, and each of the eight takes
``read_spef -path`` with the tile's SPEF. The top's SPEF is read first, then
the mode's SDC with ``::clock_tree_built`` set and clocks propagated, and
then the top's SPEF once more, because a load that the SDC sets after the
parasitics is not timed until they are read again.

Port budgets
~~~~~~~~~~~~

The SDC counts its port delays from the register nearest the mean clock
arrival. In the top's own sign-off each tile is a macro, so that mean covers
the top's registers alone. In the flat design the tiles' registers are leaf
cells and, left in, pull the mean to a register inside a tile. At SS
the reference then sat 14.5 ps earlier (464.8 ps against 479.2 ps of early
latency), and every input hold path lost that much. The session therefore
cuts the clock into each tile (``set_disable_timing`` on the tile's clock
root input) while the SDC is read and joins it again afterwards. The
reference pin is then a memory-interface register, as in the top's
sign-off, and its latency agrees with that run's within 0.4 ps.

===========================  ===================================  ===================================
SS and FF, func              tile registers in the mean           top's registers only
===========================  ===================================  ===================================
reference pin at SS          ``g_lane[0].u_tile/u_banks...``      ``g_lane[7].u_mem_if.alpha_address_q[10]``
reference pin at FF          ``g_lane[4].u_tile/u_backward_bmu``  ``g_lane[5].u_mem_if.sample_data_q[41]``
worst hold at SS             -33.13 ps (41 endpoints)             -18.65 ps (13 endpoints)
hold TNS at SS               -459.27 ps                           -118.27 ps
worst hold at FF             -17.25 ps (24 endpoints)             -13.45 ps (15 endpoints)
worst setup at FF            +192.53 ps (``out_llr[10]``)         +206.09 ps (clock gate enable)
===========================  ===================================  ===================================

The verdict refuses a report whose reference pin lies inside a tile.

Results
-------

All figures are from the sign-off extractions of both levels, with the
top's registers as the reference. The shift-mode period is 10 ns.

=================================  =========  =========  =========  =========
figure (ps)                        SS func    SS shift   FF func    FF shift
=================================  =========  =========  =========  =========
worst setup slack                  +20.20     +5,917.97  +206.09    +6,390.41
setup TNS, violating endpoints     0, 0       0, 0       0, 0       0, 0
worst hold slack                   -18.65     -18.65     -13.45     -13.45
hold TNS                           -118.27    -118.27    -85.34     -85.34
violating hold endpoints           13         13         15         15
unconstrained endpoints            0          0          0          0
setup into a tile                  +132.51    +5,917.97  +454.98    +6,390.41
hold into a tile                   +72.56     +72.56     +23.64     +23.64
setup out of a tile                +164.05    +6,032.04  +464.60    +6,477.40
hold out of a tile                 +35.49     +35.49     +14.81     +14.81
setup at a tile endpoint           +20.20     +5,917.97  +353.68    +6,390.41
hold at a tile endpoint            +23.14     +23.14     +7.03      +7.03
setup at a top endpoint            +26.31     +6,032.04  +206.09    +6,477.40
hold at a top endpoint             -18.65     -18.65     -13.45     -13.45
session time (s)                   29         26         28         27
=================================  =========  =========  =========  =========

Each session holds 433,558 leaf cells and took under 35 s on 4 threads.
A session on the earlier top peaked at 1.8 GB. The four ran two at a time
in 58 s.

Worst paths
~~~~~~~~~~~

- Setup in func at SS is inside every tile alike, from
  ``u_acquisition_feed.bank`` to ``u_acquisition_bmu.error_1[21]``
  (+20.20 ps in lane 2, within 0.01 ps in the other seven).
- Setup in func at FF is the top's ``out_ready`` into the enable of the
  output register's clock gate (+206.09 ps).
- Setup in shift mode is the scan chain from ``scan_in[34]`` into
  ``g_lane[4].u_tile/u_backward_acs.state_metrics[135]``, at 30% of the
  10 ns period.
- Hold in both modes is the hub's input buffer (``in_cfg`` to
  ``skid[110]`` at SS, ``in_data[11]`` to ``skid[11]`` at FF). All 13 and
  15 violating endpoints are ``u_hub.u_input_buffer`` registers fed by
  ``in_*`` ports with an input delay of 0.

Across the boundary
~~~~~~~~~~~~~~~~~~~

Every path that enters or leaves a tile meets timing. The tightest is the
LLR return at FF, from the tile's output register to the first up-spine
stage:

.. code-block:: text

   Startpoint: g_lane[4].u_tile/out_llr[5]$_DFF_P_
   Endpoint: g_lane[4].u_up_0.q[5]$_DFF_P_
                        297.96  297.96   clock network delay (propagated)
     2    1.32   14.53   31.27  329.23 ^ g_lane[4].u_tile/out_llr[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    7.21   20.06   13.98  348.26 v g_lane[4].u_tile/output691/Y (BUFx2_ASAP7_75t_SL)
                        352.98  352.98   clock network delay (propagated)
                        -27.87  333.11   clock reconvergence pessimism
                                 14.81   slack (MET)

The tightest entry at FF is the alpha read data, from
``g_lane[0].u_mem_if.alpha_read_q[144]`` to the tile's ``alpha_read[144]``
(+23.64 ps). The worst hold through each copy's pins at FF lies between
+14.81 ps (lane 4) and +30.03 ps (lane 6).

Against each level's own timing
-------------------------------

The tile's figures are from its sign-off run, and the top's from the
timing-only sign-off run on the same top layout, which times each tile by
its Liberty view.

=================  =================  ==================  ======================  ======================
figure (ps)        tile's sign-off    top, tile as view   flat, tile endpoints    flat, top endpoints
=================  =================  ==================  ======================  ======================
setup, SS func     +20.6              +26.5               +20.20                  +26.31
hold, SS func      +23.1              -18.8               +23.14                  -18.65
setup, FF func     +354.0             +206.0              +353.68                 +206.09
hold, FF func      +7.0               -13.2               +7.03                   -13.45
setup, SS shift    +6,797.9           +5,918.1            +5,917.97               +6,032.04
setup, FF shift    +6,880.4           +6,390.7            +6,390.41               +6,477.40
=================  =================  ==================  ======================  ======================

Inside the tiles the flat figures match the tile's own run within 0.4 ps.
The 4 to 6 ps of hold that flat timing can cost inside a block did not
appear, because the tile's worst hold paths run between its own registers
on its own tree. In shift mode the flat tile endpoints are reached from the
top's scan inputs, which the tile's own run times against its port budget,
so those two columns are not comparable. The top's own timing agrees with the
flat worst of the same paths within 0.4 ps.

On the earlier top (routed at 01:14 UTC) all four sessions passed, with
+20.19 ps of setup at SS, +7.03 ps of hold at FF and +17.44 ps for the
tightest entry into a tile (``scan_in[0]`` to lane 0's ``alpha_read[143]``
at FF).

Verdict
-------

The verdict is FAIL (status 1) on hold at both corners in both modes. The
misses are the top's own, seen alike in its own timing, and none lies in a
tile or on its boundary. Their keys, for the pending list:

.. code-block:: text

   miss: flat-timing-ss-func-hold -18.65 ps, TNS -118.27 ps, 13 endpoints
   miss: flat-timing-ss-shift-hold -18.65 ps, TNS -118.27 ps, 13 endpoints
   miss: flat-timing-ff-func-hold -13.45 ps, TNS -85.34 ps, 15 endpoints
   miss: flat-timing-ff-shift-hold -13.45 ps, TNS -85.34 ps, 15 endpoints

A key is ``flat-timing-CORNER-MODE-SIDE``, with ``constrained`` as the side
for a gap that ``check_setup`` finds. ``rst_n`` lacks an input delay and is
accepted as such, because the SDC bounds it to the synchronizer by
``set_max_delay`` alone. The 770 drivers that the parasitics leave out are
adder outputs with no net or no load (``CON`` and ``SN`` pins).

The check refuses the bad cases of ``make flat-timing-test``, which needs no
full session: a hold miss and an output without a delay, both from real
sessions on the earlier top, a truncated report, a garbled slack line, a
tile copy without its parasitics, a reference pin inside a tile, a session
that timed out, and a real session whose top SPEF is missing. ``make
flat-timing-cases`` writes those reports again.

Not run or not checked
----------------------

- The TT corner. The flat run covers the slow and the fast corner only.
- The top's whole sign-off run, whose outputs are the make file's defaults.
  The flat run used the export and extraction of a timing-only sign-off run
  on the top routed at 03:20 UTC instead.
- The SRAM arcs at SS and FF, which come from typical-only views and are
  estimates.
- Crosstalk and path-based analysis. The router's ``report_checks``
  refuses ``-pba_mode path``.
- ``report_checks -unconstrained``, which in the router lists only the
  constrained groups. The unconstrained count comes from ``check_setup``.
- Whether the reference pin matches the one that the top's sign-off picks.
  The latencies agree, but the pins differ (``sample_data_q[41]`` here
  against ``sample_data_q[9]`` there at FF), since each timer has its own
  mean.

Final layouts
-------------

Run ``flat-timing-2``: the same make target on the sign-off exports of the
clean build of ``make signoff`` at commit ``208f18f``: the tile's from its
whole run (SIGNOFF PASS), the top's from its whole run (``top-signoff2``),
with the port branch and the SRAM clock taps of runs/top_clock.rst. Every
session passed.

=================================  ===========  ===========  ===========  ===========
figure (ps)                        SS func      SS shift     FF func      FF shift
=================================  ===========  ===========  ===========  ===========
worst setup                        +5.65        +6,029.84    +188.28      +6,426.19
worst hold                         +23.14       +23.14       +6.67        +6.67
violating endpoints                0            0            0            0
unconstrained endpoints            0            0            0            0
worst hold into a tile             +65.30       +65.30       +22.15       +22.15
worst hold out of a tile           +37.89       +37.89       +23.37       +23.37
=================================  ===========  ===========  ===========  ===========

The worst setup path at SS is ``out_ready`` to the merger's ``skid_full``, a
port path; the worst hold at FF is between two spine registers of lane 7.
The input hold misses of the first record are gone: the port registers now
sit on their own branch at the mean arrival of the top's registers. Each
session took under a minute for 437,229 cells. The SRAM arcs rest on
typical-only views, so their figures are estimates.

Run ``flat-timing-3``
---------------------

``make flat-timing`` inside ``make-signoff-3`` (commit ``76a0594``, the
power grid of ``63b995f``), four sessions of 12 to 13 s for 441,016 cells:

=============  ====================================  ====================================
session        worst setup                           worst hold
=============  ====================================  ====================================
SS, func       +18.53 ps, ``out_ready`` to           +23.15 ps, inside lane 3's tile
               ``u_hub.u_merger.port_full``
FF, func       +195.12 ps, ``out_ready`` to          +7.03 ps, inside lane 3's tile
               ``u_hub.u_merger.skid_full``          (acquisition to backward ACS)
SS, shift      +5,912.48 ps                          +23.15 ps
FF, shift      +6,371.97 ps                          +7.03 ps
=============  ====================================  ====================================

Across the tiles' pins the worst hold was +12.65 ps (lane 0) and the worst
setup into a tile +148.29 ps. The result is PASS. The SRAM arcs rest on
typical-only views, so their figures are estimates.
