set level $::env(ECO_LEVEL)
set eco_dir $::env(ECO_DIR)
source flow/settings/$level.tcl
if {$level eq "top"} {
  source flow/settings/top_route.tcl
}
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

if {$level eq "top"} {
  read_lef $tile_dir/$tile_master.lef
  read_liberty $tile_dir/${tile_master}_ss.lib
}
read_db $build_dir/$::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# SLACK OF THE CUT NETS
# The setup slack at SS through each net that a cut of the patch may take,
# at its driver, so that the spares load nets with time to spare.
set out [open $eco_dir/slack.txt w]
set handle [open $eco_dir/candidates.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco slack: no net $name"
  }
  set slack ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    }
  }
  if {$slack eq ""} {
    foreach bterm [$net getBTerms] {
      set slack [get_property [get_ports [$bterm getName]] slack_max]
    }
  }
  if {$slack eq ""} {
    error "eco slack: net $name has no driver"
  }
  puts $out "$name $slack"
}
close $handle
close $out
