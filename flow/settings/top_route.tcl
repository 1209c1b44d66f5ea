# ROUTE
# M8 and M9 carry the power mesh alone, so signals stop at M7.
set route_layer_adjustment 0.25
set fill_cell_bases {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
