source flow/settings/top.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
read_liberty $tile_dir/${tile_master}_[string tolower $corner].lib
read_db $build_dir/final.odb

# The views are timed without the ports' driving cells, which would otherwise
# be counted into every arc.
set ::timing_model_views 1
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIEWS
# The next step raises the model's minimum period to the tile view's where
# that is larger.
set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner $build_dir/${design}_${view_corner}_own.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/${design}_bloated.lef
}
