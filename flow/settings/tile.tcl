set design banjul_tile
set build_dir [expr {[info exists ::env(TILE_LAYOUT)] ? $::env(TILE_LAYOUT) : "$::env(BUILD)/banjul_tile"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_func [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/banjul_tile_func.sdc"}]
set cell_flavours {L SL}
set sram_macros {}

# FLOORPLAN
set core_utilization 0.62
# The outline frozen with the RTL (plan, RTL freeze and outline): 348 rows of
# 1737 sites. Sized again from a later netlist, the tile would move every
# channel of the top.
set core_rows 348
set core_sites 1737
set core_aspect 1.0
set core_margin 1.08
set row_site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 24

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The pins of release 1.1, which later releases keep (flow/pins_from_table.tcl).
set pin_table tests/cases/lef_pins_banjul_tile_1.1.txt
set pins_west {alpha_* sample_*}
set pins_east {}
# West edge bands in um from the tile's south edge, which is level with the
# macros' south edges at the top: each bus in bit order beside the macro pins
# that it meets (64x256 read data 0 to 12.3 um, write data 19.5 to 31.8 um;
# sample macro 49.7 to 71.3 um). A bus of 256 takes 26 um at two M4
# tracks a pin.
set pins_west_bands {
  {alpha_rd_data* 2.0 28.0 ordered}
  {alpha_wr_data* 28.5 54.5 ordered}
  {{alpha_wr_en alpha_wr_buffer* alpha_wr_addr* alpha_rd_en alpha_rd_buffer* alpha_rd_addr*} 55.0 58.0 free}
  {sample_rd_data* 58.5 65.5 ordered}
  {sample_wr_data* 66.0 73.0 ordered}
  {{sample_en sample_we sample_addr*} 73.5 76.0 free}
}
set pins_south {in_* out_* rst_n scan_*}
set pin_clock clk
set pin_corner_keepout 2.0

# SCAN
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
# Spare flops stay off the chains.
set scan_kept_off {spare_*}
set scan_pin_edge south

# PDN
set pdn_rail_width 0.018
set pdn_strap_layer M5
set pdn_strap_width 0.12
set pdn_strap_spacing 0.072
set pdn_strap_pitch 5.4
set pdn_strap_offset 1.2
set pdn_pin_layers {M5}

# PLACE
set route_signal_layers M2-M5
set route_clock_layers M3-M5
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set scan_enable_fanout 24

# SPARES
# One complete cluster, from the fixes that the tile is most likely to take
# (derived in the plan): adders and comparators of the combiner's rounding
# and saturation, selects of the set words, counters of the window control.
set spare_cluster {
  INVx2_ASAP7_75t_L 6 BUFx2_ASAP7_75t_L 6 NAND2x1_ASAP7_75t_L 6 NOR2x1_ASAP7_75t_L 6
  AND2x2_ASAP7_75t_L 3 OR2x2_ASAP7_75t_L 3 NAND3x1_ASAP7_75t_L 2 NOR3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 3 OAI21x1_ASAP7_75t_L 3 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 3 XOR2x1_ASAP7_75t_L 3 XNOR2x1_ASAP7_75t_L 3
  SDFHx1_ASAP7_75t_L 4
}
set spare_min_gates 480 ;# 1% of 48,000 own cells: release 2.0's routed tile holds 46,758 (run spares-reach-1), and 2.6% room
set spare_reach 40.0 ;# um, Manhattan, half the wire that a spare drives unrepeated (plan)
set spare_cover 34.0 ;# um, the reach less 2 um from a cell to its bin's centre and 4 um for a cluster's spread about its site (3.1 um at most in runs tile-spares-3 and top-spares-7)
set spare_bin 2.0
set spare_row_width 6.0
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_clock_port clk
set spare_flop_clock_pin CLK
set spare_names spare_*
# Layers that a metal-only change may route on: every routing layer, since
# the nets that a change reaches already run on M5 (plan, Release 1.3).
set eco_route_layers M2-M5

# CLOCK TREE
set cts_corners {SS FF}
set cts_max_skew 30
set cts_max_sink_slew 55
set setup_margin 15 ;# ps, the sign-off target, which the router's extraction reads a few ps low
set cts_hold_margin 8
set cts_insertion_target_ss 230
set cts_insertion_target_ff 140
# Cells on paths under 20 ps of setup slack take SLVT, 50 endpoints a round,
# up to 27% of the tile's cells, one point under the limit for what later
# stages add (run tile-1300-1). With the bank select in copies the tile
# took 18.1% at a margin of 5 ps and routed at +8.4 ps at SS, and 22.7% at
# 20 ps and +21.2 ps (runs tile-bank-1 and -2).
set slvt_swap_margin 20
set slvt_swap_batch 50
set slvt_swap_rounds 40
set slvt_share_limit 0.27

# ROUTE
set route_layer_adjustment 0.25
set fill_cell_bases {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# ABSTRACT
set abstract_source 5_3_eco

# REPORTS
set loop_arrays {u_forward_acs u_acquisition_acs u_backward_acs}
