Tile placement: threshold voltage swaps
=======================================

Run ``tile-vt-swap``. The tile netlist is the one synthesis wrote to
``build/banjul_tile/synth.v`` (38,865 cells, 4,295 registers, 12.45% SLVT).
Both runs start from the same floorplan database (``make floorplan-tile``).

Cause
-----

The first placement runs let ``repair_timing`` swap cells between LVT and
SLVT. It met the clock easily, but swapped 7,426 cells up to SLVT and left
the tile at 29.9% SLVT, over the cap of 28% per level:

.. code-block:: text

   [INFO RSZ-0051] Resized 9026 instances: 710 up, 0 up match, 890 down, 7426 VT
   worst slack max 37.3
   vt share: 12037 of 40270 cells SLVT (29.9%)

Fix
---

Placement, clock tree and route repairs now keep each cell's threshold
voltage (``set_opt_config -keep_sizing_vt 1`` and ``repair_timing
-skip_vt_swap``), so the share stays at what synthesis chose, which its own
SLVT pricing holds under the cap. Timing still closes at placement:

.. code-block:: text

   [INFO RSZ-0051] Resized 1979 instances: 888 up, 0 up match, 1091 down, 0 VT
   worst slack max 28.1
   vt share: 4538 of 40609 cells SLVT (11.2%)

=========================  ==============  ==============
placed tile, SS            free swaps      Vt kept
=========================  ==============  ==============
worst setup slack          +37.3 ps        +28.1 ps
total negative slack       0               0
cells (taps excluded)      40,270          40,609
SLVT share                 29.9%           11.2%
=========================  ==============  ==============

The free-swap run was made with a scratch copy of ``flow/tile_place.tcl``
without the two settings, and its database was not kept. The 17 points of
SLVT that are left under the cap are not spent yet: a Vt swap limited by
count, on the worst paths only, is open if routing takes the margin.
