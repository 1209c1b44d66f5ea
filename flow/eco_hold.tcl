set eco_dir $::env(ECO_DIR)
source flow/settings/top.tcl
source flow/settings/top_route.tcl
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
foreach each $cts_corners {
  read_liberty -corner $each $tile_dir/${tile_master}_[string tolower $each].lib
}
read_db $build_dir/$::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# Sign-off's extraction of the base, made by flow/extract_spef.tcl.
foreach each $cts_corners {
  read_spef -corner $each $eco_dir/hold.spef
}

# SRAM INPUTS
# Each input of each macro whose hold at FF is under the aim, with what it
# lacks and its setup slack at SS.
set aim [expr {$eco_sram_hold_target + $eco_sram_hold_margin}]
set ends {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend ends $pin
    }
  }
}
set out [open $eco_dir/hold_pins.txt w]
set count 0
set worst ""
foreach path [find_timing_paths -path_delay min -to $ends -corner FF -group_path_count 100000 -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path slack]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  incr count
  if {$slack >= $aim} {
    continue
  }
  set pin [$path pin]
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin -corner SS] 0] slack]]
  puts $out [format "%s %.2f %.2f" [get_full_name $pin] [expr {$aim - $slack}] $setup]
}
close $out
puts "eco hold: $count SRAM inputs timed at FF, worst hold [format %.2f $worst] ps, aim $aim ps"
