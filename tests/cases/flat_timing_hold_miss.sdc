source constraints/banjul_det_func.sdc

# A hold uncertainty of 16 ps in place of 8 makes the tiles' tightest hold
# paths fail by about 1 ps at FF.
set_clock_uncertainty -hold 16 [get_clocks clk]
