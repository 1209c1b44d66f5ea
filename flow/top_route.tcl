source flow/settings/top.tcl
source flow/settings/top_route.tcl
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
foreach each $corners {
  read_liberty -corner $each $tile_dir/${tile_master}_[string tolower $each].lib
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
# The clock trunk, the nets with its rule, on its own layers.
set trunk_net_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
    lappend trunk_net_names [$net getName]
  }
}
source $::env(PNR_HOOKS)/trunk_layers.tcl
set_opt_config -keep_sizing_vt 1

# GLOBAL ROUTE
lassign [split $route_signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_grt_overflow.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Repairs edit a routed design, so their nets are routed again at the end.
global_route -start_incremental
source flow/vt_by_slack.tcl
swap_to_slvt_by_slack $slvt_swap_margin $slvt_share_limit $slvt_swap_batch $slvt_swap_rounds
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# REPORTS
set stage 5_1_grt
set parasitics -global_routing
source flow/report_stage.tcl

# SAVE
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
