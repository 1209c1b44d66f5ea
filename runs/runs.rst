Runs
====

Each row is a run that decided something, with a short record beside it.
The layout runs were made from the project's root with the flow's make
targets (or, where the record says so, a scratch copy of one stage script)
on the netlists that synthesis had written to ``build/``. Timing is at SS (0.63 V, 100 C) with the
functional constraints, their derates and uncertainty, unless a record says
otherwise. Both pictures were drawn by ``scripts/layout_picture.py`` (``make
picture-tile picture-top``) from the placed DEF of the runs below.

=============  =====  ==================  ==========================================  ====================
run            level  stages              outcome                                     record
=============  =====  ==================  ==========================================  ====================
tile-vt-swap   tile   placement           SLVT 29.9% with free swaps, 11.2% kept      `tile_vt_swap.rst`_
tile-layout    tile   floorplan to route  routed WNS +15.4 ps, sign-off slack passes  `tile_layout.rst`_
top-spine      top    floorplan, place    spine hops from -158 ps to over +41 ps      `top_spine.rst`_
                                          placed WNS +128.5 ps, current netlist
top-cts-first  top    clock tree          met, but with 10,363 hold buffers           `top_cts_first.rst`_
=============  =====  ==================  ==========================================  ====================

.. _tile_vt_swap.rst: tile_vt_swap.rst
.. _tile_layout.rst: tile_layout.rst
.. _top_spine.rst: top_spine.rst
.. _top_cts_first.rst: top_cts_first.rst

.. image:: banjul_tile_place.png
   :alt: placed tile, run tile-layout

.. image:: banjul_det_place.png
   :alt: placed top, run top-spine
