source constraints/banjul_tile_func.sdc

# CLOCK NETWORK SLEW
# Far under what the tile's tree gives, so that every clock buffer is over it.
set_max_transition -clock_path 20 [get_clocks clk]
