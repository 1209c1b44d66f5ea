source flow/settings/top.tcl
source flow/settings/top_route.tcl
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
foreach each $corners {
  read_liberty -corner $each $tile_dir/${tile_master}_[string tolower $each].lib
}
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# GUIDES
# The saved database holds no route guides, so global routing runs again.
lassign [split $route_signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
global_route

# DETAILED ROUTE
# Fill goes in first: decaps placed after routing can break spacing to wires.
set fill_cells {}
foreach vt $cell_flavours {
  foreach base $fill_cell_bases {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_placement

# SAVE
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage 5_2_route
set parasitics none
source flow/report_stage.tcl
