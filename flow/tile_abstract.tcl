source flow/settings/tile.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/$abstract_source.odb

# The views are timed without the ports' driving cells, which would otherwise
# be counted into every arc and hide hold at the top.
set ::timing_model_views 1
if {$abstract_source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
source $platform/setRC.tcl
if {$abstract_source ne "3_place"} {
  set_propagated_clock [all_clocks]
}
# Routed sources are extracted, earlier ones estimated.
if {[string match "5_[23]_*" $abstract_source]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output.
set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner $build_dir/${design}_$view_corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
