source flow/settings/top.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
read_liberty $tile_dir/${tile_master}_[string tolower $corner].lib
read_db $build_dir/final.odb

# CONSTRAINTS
# Read as sign-off reads them, driving cells included, with the port budgets
# taken against the built tree.
set mode $::env(MODE)
set handoff_dir $::env(BUILD)/handoff
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/${design}_$mode.sdc

# PARASITICS
if {$mode eq "func"} {
  extract_parasitics -pairs -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff_dir/$design.spef
}
