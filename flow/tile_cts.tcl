source flow/settings/tile.tcl
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/3_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

# CLOCK TREE
# The clock wires go on M5, whose resistance is well under the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
source flow/vt_by_slack.tcl
swap_to_slvt_by_slack $slvt_swap_margin $slvt_share_limit $slvt_swap_batch $slvt_swap_rounds
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# REPORTS
set stage 4_cts
report_clock_skew
report_clock_latency
source flow/report_stage.tcl

# SAVE
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
