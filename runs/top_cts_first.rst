Top clock tree: first cut
=========================

Run ``top-cts-first``: ``flow/top_cts.tcl`` (the stage of ``make cts-top``)
on the current placement of run ``top-spine``, with the routed tile's views
at SS and FF loaded together. It builds the tree with the stock
balancing, which takes each tile's insertion delay from its view, and then
repairs setup and hold.

==========================  ==========================================
item                        value
==========================  ==========================================
latency at SS               383.6 to 601.1 ps (tile pins the early end)
register spread             107.8 ps by the timer, derates included
largest slew at a register  32.0 ps
worst setup slack           +1.5 ps at SS
worst hold slack            +8.0 ps (8 ps in hand, SS and FF)
hold buffers                221 + 10,363
==========================  ==========================================

Cause
-----

The tree builder puts the SRAMs on the macro tree with the tiles, and there
they come out later than the memory interface registers that write them. At
FF, lane 4's register ``alpha_data_q[5]`` is clocked at 348.1 ps and its
metric macro at 400.5 ps, so the macro's 50 ps of hold asks for about 100 ps
after the register's edge, against some 30 ps of clock to output:

.. code-block:: text

     0.3  348.1 ^ g_lane[4].u_mem_if.alpha_data_q[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     4.8  400.5 ^ g_lane[4].g_alpha[0].u_alpha_ram.u_macro/clk (fakeram7_64x256)

Of the 10,584 hold buffers in the stage's DEF, the last of each chain drives
an SRAM data input (2,365), an address or enable (180), a register's D (895)
or SI (298); most of the rest lie inside those chains. On the placement of
the previous netlist two runs of the same script gave 9,003 and 11,689
buffers, so the count also moves with the tree's random choices.

What is planned
---------------

The plan clocks each SRAM about 40 ps ahead of its interface registers. A
first try on the previous placement, which moved each SRAM's clock pin to
the parent of the nearest register's leaf net, came out 70 ps late instead,
because the parent nets are long, and it added buffers (9,917). The next
step is an own clock tap for each tile unit's four SRAMs: a buffer placed
beside them, driven from a net about 40 ps ahead of the interface registers'
leaves, built with ``insert_buffer -load_pins`` after the tree. Routing and
sign-off timing of the top wait for that.
