source flow/settings/top.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
read_liberty $tile_dir/${tile_master}_[string tolower $corner].lib
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

# FIRST PLACEMENT
global_placement -density $place_density -skip_routability
source flow/scan_stitch.tcl

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# The scan enable also reaches every tile: the same flow-only fanout bound
# as in the tile gives it a tree.
set_max_fanout $scan_enable_fanout [get_ports $scan_enable]
repair_design -case_ports
detailed_placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

# REPORTS
set stage 3_place
source flow/report_stage.tcl

# SAVE
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
