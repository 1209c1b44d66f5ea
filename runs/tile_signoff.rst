Tile sign-off
=============

Run ``tile-signoff``: a whole ``signoff run signoff/banjul_tile.toml
--record`` on the tile built from a clean clone of commit ``5ea1285`` with
``make final-tile`` (the same scripts and netlist as run ``tile-layout``).

First attempt
-------------

A whole run on the working tree's routed tile failed three checks:

.. code-block:: text

   FAIL  structure  fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
                    sample_rd_data[24], sample_rd_data[40], sample_rd_data[56], sample_rd_data[8]
   FAIL  equiv      fail outputs: 8 of 362 outputs differ from the synthesised netlist: scan_out[0], ...
   FAIL  rtl        fail registers: 4295 of 4295 registers' next states differ from the RTL: ...

The four unread bits are the priors' least significant bits, which the branch
metric drops when it halves the prior. The sample RAM keeps each step whole,
so they come back from the RAM and are not read. They are listed under
``[[allow]]`` with that reason. The equivalence failures came from the scan
chains, which the synthesized netlist lacks: scan is now listed under
``[[inserted]]`` with ``scan_en`` held at 0.

Second attempt
--------------

.. code-block:: text

   PASS  slack        30 of 30 items passed, 354 s
   PASS  equiv        5 of 5 items passed, 289 s
   PASS  rtl          6 of 6 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  ir           2 of 2 items passed, 1183 s
   SIGNOFF PASS banjul_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==============  ==============
figure                     first attempt   second attempt
=========================  ==============  ==============
verdict                    FAIL (3)        PASS
setup slack                +20.6 ps        +20.6 ps
hold slack                 +7.0 ps         +7.0 ps
power (workload)           25.1 mW         25.1 mW
cell area                  6,141.1 um2     6,141.1 um2
=========================  ==============  ==============

The figures were recorded in runs/signoff.csv. The DRC check read 36 of 100
windows of 10 um, as the command does for a die of this size. ASAP7 has no
antenna rules and no LVS deck beyond the command's trace of metal to pins,
and the SRAM views do not enter the tile.

Second whole run
----------------

Run ``tile-signoff2``: ``signoff run signoff/banjul_tile.toml`` on the same
routed tile, so that the top's ``levels`` check has a passing run of the tile
on its GDS. It gave SIGNOFF PASS again in 13 minutes, 27 checks passed and
the ``record`` check within 2% of runs/signoff.csv.
