# ROUTE
# M8 and M9 carry the power mesh alone, so signals stop at M7. Clock nets are
# routed on M5 to M7, the layers that the tree was estimated on: on M3 its
# leaf wires came out slower than built, and hold repair after global route
# took half as many buffers again.
set route_clock_layers M5-M7
set route_layer_adjustment 0.25
set fill_cell_bases {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
