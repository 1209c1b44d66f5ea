set level $::env(ECO_LEVEL)
set eco_dir $::env(ECO_DIR)
source flow/settings/$level.tcl
if {$level eq "top"} {
  source flow/settings/top_route.tcl
}
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

if {$level eq "top"} {
  read_lef $tile_dir/$tile_master.lef
  foreach each $corners {
    read_liberty -corner $each $tile_dir/${tile_master}_[string tolower $each].lib
  }
}
read_db $build_dir/$::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
lassign [split $route_signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set report_dir $eco_dir/reports
file mkdir $report_dir
set started [clock seconds]

# Every instance as released, to hold the base layers to it at the end.
source flow/base_layers.tcl
set placed_before [base_layers_record $block]

proc figures {corners} {
  set result {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set result setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set result hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $result
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [figures $corners]

# GUIDES
# The saved database holds no route guides, so global routing runs again
# before the incremental route opens.
set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
global_route
global_route -start_incremental

# REWIRING
# Each line moves one pin onto a net, made here if it is new. The spares'
# tie nets and the nets that the moved pins leave are routed again too,
# since their old wires still reach those pins.
array set touched {}
set spares {}
set held {}
set held_nets {}
set connections 0
# The patch's list, and the top's hold buffers for the SRAM inputs.
set lines {}
foreach name $::env(ECO_CONNECTIONS) {
  set handle [open $eco_dir/$name]
  lappend lines {*}[split [read $handle] \n]
  close $handle
}
foreach line $lines {
  if {[llength $line] == 0} {
    continue
  }
  switch -- [lindex $line 0] {
    spare {
      lappend spares [lindex $line 1]
    }
    connect {
      lassign $line - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "metal eco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "metal eco: $inst_name has no pin $pin_name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      # Spares and their tie nets are dont_touch; the mark is lifted for the
      # move and put back on the spare below.
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend held_nets $old
      }
      if {$old ne "NULL"} {
        set touched([$old getName]) 1
        $iterm disconnect
      }
      $iterm connect $net
      set touched($net_name) 1
      incr connections
    }
    default {
      error "metal eco: unread line $line"
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "metal eco: [llength $spares] spares, $connections pins moved, [array size touched] nets touched"

proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
destroy_wires $block [array names touched]

# The touched nets keep to the layers that the plan lets the change use, so
# that the layers above stay as released. The range of every other net is
# left whole: narrowed, the router takes their upper wires for faults.
set eco_nets [array names touched]
source $::env(PNR_HOOKS)/eco_layers.tcl

# ROUTE
# Fill, taps and every other cell stay, so no fill pass follows.
global_route -end_incremental
proc route {report_dir name bottom_layer top_layer} {
  return [catch {detailed_route -output_drc $report_dir/$name.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer} message]
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. Those nets' wires go too, and the route runs again.
set attempt 1
set rerouted_extra {}
while {[route $report_dir route_$attempt $bottom_layer $top_layer]} {
  set stopped $::errorInfo
  set nets {}
  set words {}
  foreach line [split $stopped \n] {
    if {[string match *DRT-1231* $line]} {
      foreach word [regexp -all -inline {[^\s(),:]+} $line] {
        lappend words $word [file dirname $word]
      }
    }
  }
  foreach inst_name [lsort -unique $words] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  if {$attempt >= 3 || [llength $nets] == 0} {
    error "metal eco: detailed route stopped: $stopped"
  }
  puts "metal eco: route $attempt stopped (DRT-1231); rerouting [llength $nets] more nets"
  lappend rerouted_extra {*}$nets
  global_route -start_incremental
  destroy_wires $block $nets
  global_route -end_incremental
  incr attempt
}

# ANTENNAS
# Repair by rerouting alone: diodes would be new cells.
# Only rerouted nets can have broken the rule, so each is checked alone.
set rerouted [concat [array names touched] $rerouted_extra]
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna_$antenna_rounds.rpt] > 0 && $antenna_rounds < 2} {
  set names {}
  foreach name $rerouted {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    puts "metal eco: antenna violations on nets that were not routed again"
    break
  }
  incr antenna_rounds
  puts "metal eco: antenna round $antenna_rounds on [llength $names] nets"
  global_route -start_incremental
  destroy_wires $block $names
  global_route -end_incremental
  route $report_dir antenna_route_$antenna_rounds $bottom_layer $top_layer
}
set antenna_left [check_antennas -report_file $report_dir/antenna_final.rpt]

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [figures $corners]
set stage metal_eco
set build_dir_saved $build_dir
set build_dir $eco_dir
set parasitics none
source flow/report_stage.tcl
set build_dir $build_dir_saved

# The patch's own paths: every path through a used spare's output.
set spare_outputs {}
foreach name $spares {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend spare_outputs $pin
    }
  }
}
set patch_slack {}
foreach {kind delay} {setup max hold min} {
  if {[llength $spare_outputs] == 0} {
    foreach corner $corners {
      dict set patch_slack ${kind}_$corner ""
    }
    continue
  }
  report_checks -path_delay $delay -through $spare_outputs -group_path_count 10 -sort_by_slack -digits 1 \
    -fields {slew cap fanout} > $report_dir/patch_$kind.rpt
  foreach corner $corners {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -through $spare_outputs -corner $corner -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set patch_slack ${kind}_$corner $worst
  }
}

# BASE LAYERS
# Every instance keeps its master, place and orientation.
lassign [base_layers_compare $block $placed_before] count differ

drt::check_drc -output_file $report_dir/drc.rpt -fixed_pairs off
set handle [open $report_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set lines [list "Metal-only ECO of $design on $build_dir/$::env(ECO_BASE_DB)" \
  "spares used [llength $spares], pins moved $connections, nets routed again [array size touched]" \
  "route attempts $attempt, antenna rounds $antenna_rounds, antenna violations left $antenna_left" \
  "router DRC markers $markers" \
  "instances $count, changed [llength $differ]" "" \
  [format "%-24s %8s %8s" "check" "before" "after"]]
foreach corner $corners {
  foreach kind {setup hold} {
    lappend lines [format "%-24s %+8.1f %+8.1f" "$kind slack $corner (ps)" \
      [dict get $before ${kind}_$corner] [dict get $after ${kind}_$corner]]
  }
}
lappend lines "" "paths through the spares"
foreach corner $corners {
  foreach kind {setup hold} {
    set value [dict get $patch_slack ${kind}_$corner]
    if {$value eq ""} {
      set value none
    } else {
      set value [format %+.1f $value]
    }
    lappend lines [format "%-24s %8s" "$kind slack $corner (ps)" $value]
  }
}
lappend lines "" "time [expr {[clock seconds] - $started}] s"
set handle [open $eco_dir/metal_eco.txt w]
puts $handle [join $lines \n]
foreach each $differ {
  puts $handle "changed $each"
}
close $handle
puts [join $lines \n]
base_layers_refuse $differ

# HAND-OFF FILES
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
set cell_layouts {}
foreach vt $cell_flavours {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {$level eq "top"} {
  lappend cell_layouts $tile_dir/final.gds
  set gds_allow_empty {^fakeram}
}
set gds_tech $platform/KLayout/asap7.lyt
set gds_file $eco_dir/final.gds
source $::env(PNR_HOOKS)/write_gds.tcl
