source flow/settings/tile.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells

# Repairs keep each cell's threshold voltage: the synthesized SLVT share stays
# under its cap of 28%, which free swaps overran.
set_opt_config -keep_sizing_vt 1

# FIRST PLACEMENT
# Wire length alone, so that the chains can be cut by location.
global_placement -density $place_density -skip_routability
source flow/scan_stitch.tcl

# Sign-off wants a buffer at every port that switches; the stitched scan
# outputs and a few high-fanout inputs had none.
buffer_ports

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl
estimate_parasitics -placement

# The scan enable reaches every flop and clock gate. A fanout bound on its
# port, in this flow only, makes repair build a tree for it, and -case_ports
# lets repair touch it although functional mode holds it at 0.
set_max_fanout $scan_enable_fanout [get_ports $scan_enable]
repair_design -case_ports
detailed_placement
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
set stage 3_place
source flow/report_stage.tcl

# SAVE
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
