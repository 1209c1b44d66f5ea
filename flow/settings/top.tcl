set design banjul_det
# A metal-only change reads its base layout and writes its own, and the
# checks read that: TOP_LAYOUT and TILE_LAYOUT name the folders.
set build_dir [expr {[info exists ::env(TOP_LAYOUT)] ? $::env(TOP_LAYOUT) : "$::env(BUILD)/banjul_det"}]
set tile_dir [expr {[info exists ::env(TILE_LAYOUT)] ? $::env(TILE_LAYOUT) : "$::env(BUILD)/banjul_tile"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_func [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/banjul_det_func.sdc"}]
set cell_flavours {L SL}
set sram_macros {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set tile_master banjul_tile
set alpha_master fakeram7_64x256
set sample_master fakeram7_128x64
set store_master fakeram_256x64

# FLOORPLAN
set core_margin 2.16
set row_site asap7sc7p5t
set channel_memory 15.0
set channel_corridor 6.0
set channel_east 6.0
set channel_stack 9.8
set channel_stack_limit 12.0
set macro_stack_gap 2.0
set spine_tile_stages {u_down_1 u_up_0}
set spine_middle_stages {u_down_0 u_up_1}
set spine_middle_share 0.4
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 24
set hub_store_offset {60.0 12.0}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The pins of release 1.1, which later releases keep (flow/pins_from_table.tcl).
set pin_table tests/cases/lef_pins_banjul_det_1.1.txt
set pins_west {in_* scan_* clk rst_n}
set pins_south {out_*}

# SCAN
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
# The synchronizer and the spare flops stay off the chains.
set scan_kept_off {*reset_sync* spare_*}
set scan_pin_edge west

# PDN
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m7_width 0.544
set pdn_m7_spacing 0.2
set pdn_m7_pitch 5.4
set pdn_mesh_width 2.0
set pdn_mesh_spacing 2.0
set pdn_mesh_pitch 8.0
set pdn_bump_pitch 30.0
set pdn_bump_pad 16.0
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# PLACE
set route_signal_layers M2-M7
set route_clock_layers M3-M7
set place_density 0.60
set long_net_length 60.0
set long_net_layers M5-M7
set trunk_layers M6-M7
set upper_layer_rc {0.0165 0.155} ;# per um on M6 and M7, from the routed extraction of run net-groups-1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set scan_enable_fanout 24
set repair_slew_margin 10 ;# percent

# SPARES
# One complete cluster, from the fixes that the top is most likely to take
# (derived in the plan): decodes and flow control in the hub, counters of
# the set loader, selects of the merger and the memory interfaces.
set spare_cluster {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 NAND3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_min_gates 440 ;# 1% of the 44,000 own cells that the target allows the top
set spare_reach 40.0 ;# um, Manhattan, half the wire that a spare drives unrepeated (plan)
set spare_cover 34.0 ;# um, the reach less 2 um from a cell to its bin's centre and 4 um for a cluster's spread about its site (3.1 um at most in runs tile-spares-3 and top-spares-7)
set spare_bin 2.0
set spare_row_width 4.0
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_clock_port clk
set spare_flop_clock_pin CLK
set spare_names spare_*
# Layers that a metal-only change may route on: every signal layer, since
# the nets that a change reaches already run on M6 and M7 (plan, Release
# 1.3). The supply mesh on M8 and M9 is held.
set eco_route_layers M2-M7
# Hold at FF at every SRAM input on sign-off's extraction, and the margin
# over it (runs/sram_hold.rst), for the flow's SRAM hold stage and for the
# spare buffers of a metal-only change.
set eco_sram_hold_target 3.0
set eco_sram_hold_margin 1.0
set sram_hold_agreement 1.0 ;# ps, the flow's last figure at each input against sign-off's
set sram_hold_buffer BUFx2_ASAP7_75t_L
set sram_hold_buffer_gain 8.0 ;# ps of hold at FF a buffer, for the chain's length: one BUFx2 at the pin gave 8.4 to 17.8 (run sram-hold-flow-3)
set sram_hold_buffer_setup 40.0 ;# ps of setup at SS a buffer: one cost 17 to 39 (run sram-hold-flow-3)
set sram_hold_rounds 4
set sram_hold_drift 1.0 ;# ps, see the stage's verdict

# CLOCK TREE
set cts_corners {SS FF}
set cts_max_skew 30 ;# ps, the bound on the top's register skew at SS and FF since release 2.0 (29.0 in release 1.2 without the spare flops)
set register_clock_slew_max 50 ;# ps, the bound on any register's clock slew
set cts_slot_skew 15 ;# ps, each slot's own tree; at 10 the built tree spread wider and setup fell by 10 to 16 ps (runs top-1300-6 and -7)
set cts_max_sink_slew 45 ;# ps, under the 50 ps bound on register clock slew
set cts_hold_margin 4
set eco_setup_margin 15 ;# ps, the sign-off target
set eco_hold_margin 10 ;# ps: sign-off read the top's hold 5.0 and 5.5 ps under the router's (runs make-signoff-4 and top-signoff5)
set cts_insertion_target_ss 600
set cts_insertion_target_ff 400
# Cells on paths under 5 ps of setup slack take SLVT. The tile's margin is 20 ps.
set slvt_swap_margin 5
set slvt_swap_batch 50
set slvt_swap_rounds 40
set slvt_share_limit 0.27
set clock_port clk
set tile_clock_pin clk
set sram_clock_pin clk
set clock_gate_pattern ICG*
set clock_gate_output GCLK
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_stage_length 140.0
set trunk_length_tolerance 2.0
set arm_stages 2 ;# lengths of wire, each behind a buffer
set branch_stages 1
set tile_pin_buffer BUFx12f_ASAP7_75t_L
set tile_insertion_index 3 ;# the views' tree paths at 20 ps of slew
# The lead of the top's registers on each tile's, by corner: the middle of
# the plan's windows less what the routed lead read above its aim (run
# top-spares-3: 5 to 16 ps at SS, -5 to 1 ps at FF).
set tile_alignment_lead {SS 10.0 FF 20.0}
# The output port's clock gate aims its registers this much after the slot's
# mean: the gate itself sees the clock a whole gated tree (about 225 ps at
# SS) before the mean that the input budgets count from, which left the path
# from out_ready to its enable 12.3 ps of setup (run top-spares-4), while the
# gated registers' own paths to the output ports keep far more.
set gate_aim_delay 10.0
# The registers that take these input ports are clocked this much ahead of
# the others, by corner (flow/top_cts.tcl, PORT REGISTERS); the plan's
# window for port registers is 38.45 ps about the mean. At 15 and 10 ps the
# port registers set the top's skew, 37.4 ps at SS (run top-ports-1). At 10
# and 7 ps the furthest of them routed 16.9 ps ahead of the mean and again
# set it, 32.9 ps (run top-lat-2); at 5 and 3.5 ps it is 27.5 ps (run
# top-lat-3a).
set port_register_inputs {in_* out_*}
set port_register_lead {SS 5.0 FF 3.5}
# Routed, the arm of the group around lane 6 brought its three slots 7 to
# 10 ps later at SS than the estimates did, against the other arms: its
# first wire ends at 67 ps of slew where the others' end at 50 ps (runs
# top-fork-2, top-ports-1 and -2). Those slots' taps aim that much earlier,
# by the arm's middle slot.
set arm_routed_lag {g_lane_6_u_tile {SS 8.0 FF 5.0}}
set register_aim_margin 3.0
set chain_buffer BUFx4f_ASAP7_75t_L
set chain_cells 16
set register_root_buffer BUFx12f_ASAP7_75t_L
set tap_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set register_tap_first 2
set gate_tap_first 6
set sram_tap_buffer BUFx12f_ASAP7_75t_L
set sram_tap_first 9
set sram_tap_reach 40.0
set sram_tap_stage_length 60.0
set sram_far_buffer BUFx16f_ASAP7_75t_L
set sram_tap_cells {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The SRAMs' aimed lead on their writers' mean. Routed, the leads came 6 to
# 27 ps under the aims at FF, two of them under the window at 17.9 and
# 18.7 ps (run top-fork-2), so the aims lie 7 ps higher than before.
set sram_clock_lead {SS 72 FF 52}
set alignment_passes 3
set sram_lead_min 20
set sram_lead_max 90
set tile_lead_min_ss 6
set tile_lead_max_ss 36
set tile_lead_min_ff 7
set tile_lead_max_ff 35
