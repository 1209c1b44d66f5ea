Clock tree measurement
======================

Run ``clock-tree``: ``make -f Makefile -f scripts/clock_tree.mk clock-tree``
on the routed tile (``build/banjul_tile/5_2_route.odb`` of
2026-12-24 00:09:53 UTC) and the routed top (``build/banjul_det/5_2_route.odb``
of 2026-12-24 01:14:44 UTC, the stock tree of run ``top-route``, before the
SRAM clock taps). The databases are make variables (``CLOCK_TREE_TILE_DB``,
``CLOCK_TREE_TOP_DB``), so a later final database can be named instead.

Method
------

``scripts/clock_tree.tcl`` runs in one router session for each level and
corner (SS and FF), so that no corner's libraries or tile view leak into
another's. Each session reads the database, the level's functional
constraints with the tree marked as built, propagates the clock and extracts
the routed parasitics with the platform's RC rules, as the top's detailed
route stage does. It writes one report a session, and
``scripts/clock_tree.py`` parses and judges all four.

The arrival of a clock pin is the midpoint of its early and late rising-edge
arrival, with the constraints' 5% derates, which is the mean that the port
budgets count from. Insertion delay is that arrival, from the clock port, over
these sets:

=================  ==============================================================
set                members
=================  ==============================================================
registers          the level's own flip-flops and latches
clock gates        clock pin of every integrated clock gate
SRAM clock pins    the 33 macros at the top
tile clock pins    the eight tiles at the top
port registers     registers that take an ``in_*`` or ``out_*`` input port or drive such an output port (in the tile, every port but ``clk`` and the scan ports)
SRAM writers       registers in the fan-in of an SRAM's inputs other than its clock
=================  ==============================================================

Skew is the latest less the earliest register arrival. The clock network
slew is the larger of the rise and fall slew at every pin that the clock
reaches, up to the sinks.

Bounds
------

The specification gives each level's insertion delay and the tile's skew as
measured figures, not as bounds. We therefore take each level's own setting
``cts_max_skew``, which the tree builder is held to.

===============================  ========================  =====================================================
bound                            value                     source
===============================  ========================  =====================================================
register skew, tile              30 ps                     ``cts_max_skew`` in ``flow/settings/tile.tcl``
register skew, top               40 ps                     ``cts_max_skew`` in ``flow/settings/top.tcl``
port registers, top              41.65 ps from their mean  design review, risk R12 (5% of 833 ps)
clock network slew               the SDC's limit           none is set, so the slew is reported only
===============================  ========================  =====================================================

A miss is printed as ``miss KEY FIGURE``, with the keys
``clock-tree-tile-skew``, ``clock-tree-top-skew``,
``clock-tree-top-port-skew`` and ``clock-tree-tile-clock-slew`` or
``clock-tree-top-clock-slew``. The judge ends with 0 on a pass, 1 on a miss
and 2 where it could not judge: a report that is missing, cut short, holds a
line it does not know or an untimed pin, lacks a section or a header line,
comes from a session that did not end with 0, or has no report for one of the
corners. At the top it also refuses a report without port registers, an SRAM
without writers, or a count of SRAMs other than four a tile and the store.
Make itself ends with 2 on either failure, so the judge's last line tells
which.

Results
-------

All figures are in ps, from run ``clock-tree``. Those of the SRAMs rest on
their typical-only views and are estimates.

==================================  =======================  =======================  =======================  =======================
figure                              tile, SS                 tile, FF                 top, SS                  top, FF
==================================  =======================  =======================  =======================  =======================
registers                           4,295                    4,295                    7,871                    7,871
insertion delay, min / mean / max   189.7 / 202.6 / 214.2    112.2 / 119.6 / 127.9    511.6 / 521.3 / 533.9    323.2 / 332.2 / 339.5
register skew                       24.5 (bound 30)          15.7 (bound 30)          22.3 (bound 40)          16.3 (bound 40)
early to late spread, derated       60.4                     34.0                     99.0                     63.7
clock gates, min / max              76.0 / 164.6 (102)       45.5 / 100.5             457.7 (1)                293.5
SRAM clock pins, min / max          -                        -                        514.8 / 532.2            325.8 / 342.6
tile clock pins, min / max          -                        -                        326.1 / 336.2            214.5 / 223.1
port registers                      782                      782                      278                      278
port registers, spread              22.1                     14.4                     14.4                     11.1
port registers, furthest from mean  +11.2                    +9.2                     +9.4 (bound 41.65)       -5.7 (bound 41.65)
worst clock network slew            45.1                     28.2                     52.3                     46.8
==================================  =======================  =======================  =======================  =======================

Every bound holds at both corners, and the run passes:

.. code-block:: text

   register skew 22.3 ps against 40 ps (cts_max_skew), 99.0 ps from the earliest early to the latest late arrival with derates
   port registers 278, mean 520.1 ps, spread 14.4 ps, furthest +9.4 ps from the mean (u_hub.u_input_buffer.head[105]$_DFFE_PP_/CLK)
   worst clock network slew 52.3 ps at clkbuf_3_0_0_clk/A (no limit in the SDC)
   SRAM clock less the mean of its writers, -2.3 to +12.2 ps over 33 SRAMs
   clock-tree pass over 4 reports

The worst slew lies on the top's trunk (``clkbuf_3_0_0_clk/A``) and on a
leaf buffer's input in the tile (``clkbuf_leaf_1__04362_/A``). The tile's
insertion delay here is the midpoint, so it lies about 5% under the late
figures of 209 to 232 ps that the specification quotes.

SRAMs and tiles
~~~~~~~~~~~~~~~

Each SRAM's clock arrival less the mean arrival of the registers that write
it (265 for a metric macro, 74 for the sample macro and the store):

==========================  ===============  ===============
SRAM clock less writers     SS               FF
==========================  ===============  ===============
range over the 33 SRAMs     -2.3 to +12.2    -7.9 to +7.8
==========================  ===============  ===============

On this stock tree no SRAM is clocked ahead of its writers, against the lead
of about 40 ps that the design review asks for in risk R11. The taps that
the specification's Clocking section names as the next change to the top's
tree are not in this database.

Each tile's clock pin arrives 326.1 to 336.2 ps at SS and 214.5 to 223.1 ps
at FF. Adding the tile's own mean register delay from the tile's report at
the same corner puts the tiles' registers 7.4 to 17.5 ps (SS) and 1.9 to
10.5 ps (FF) after the mean of the top's registers.

Seen to fail
------------

``make -f Makefile -f scripts/clock_tree.mk clock-tree-test`` runs the judge
on four cases in ``tests/cases``, each with its session status:

========================  ====================================================  ======
case                      content                                               result
========================  ====================================================  ======
``clock_tree_pass``       a top at SS within every bound                        0
``clock_tree_skew_over``  one port register 85 ps late: skew 95 ps, port 45 ps  1, both keys
``clock_tree_slew_over``  the same top under a clock slew limit of 40 ps        1
``clock_tree_truncated``  the good report cut inside the slew section           2
========================  ====================================================  ======

``clock-tree-limit-test`` runs the routed tile at SS under
``tests/cases/clock_tree_slew_limit.sdc``, which sources the tile's SDC and
limits the clock path to 20 ps. The session saw the limit and the judge
ended with 1:

.. code-block:: text

   miss clock-tree-tile-clock-slew 45.1 ps at SS (clkbuf_leaf_1__04362_/A), 4933 pins over the SDC's 20 ps

A top database that does not exist made the judge end with 2 (``top_SS.rpt
is missing``).

What is left open
-----------------

- The SRAM offsets and the tile clock pins are reported, not judged. The
  specification asks for about 40 ps and gives no tolerance.
- The routed top measured here predates the SRAM clock taps. It is the
  database with the 72 router violations of run ``top-route``.
- Sinks on the falling clock edge are not measured. Neither level has any,
  and the judge refuses a report that counts one.
- Arrivals count from time 0, which is the rising edge of the clock as both
  SDCs create it.
- A session reads the database that the variable names at the time it runs.
  The report keeps the file's date, and the judge does not compare it with
  the file as it stands later.
