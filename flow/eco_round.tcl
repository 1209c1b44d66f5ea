# ECO ROUND
# Sourced by each level's ECO stage once its routed database and constraints
# are read.
set stage 5_3_eco
set report_dir $build_dir/reports
file mkdir $report_dir
lassign [split $route_signal_layers -] bottom_layer top_layer
set fill_cells {}
foreach vt $cell_flavours {
  foreach base $fill_cell_bases {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# Runs by hand may raise the hold margin (ECO_HOLD_MARGIN, in ps). Stages run
# from make take the level's ECO margin, or else the clock tree's.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
} elseif {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
} else {
  set hold_margin $cts_hold_margin
}

# Setup counts as missed under the level's ECO setup margin where it sets
# one: the sign-off target of +15 ps at SS, which the router's figure at the
# top follows within a ps.
set setup_margin_eco [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.0}]

source flow/layout_figures.tcl

proc worst {figures kind corners} {
  set values {}
  foreach corner $corners {
    lappend values [dict get $figures ${kind}_$corner]
  }
  return [tcl::mathfunc::min {*}$values]
}

# CHECKS
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read, so they are read again once the
# layout is extracted: read before, the top's port paths read about 9 ps
# of hold more than sign-off (runs/sram_hold_flow.rst).
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set before [measure_layout $corners $report_dir/5_3_eco_drc_in.rpt]
set misses {}
if {[worst $before setup $corners] < $setup_margin_eco} {
  lappend misses setup
}
if {[worst $before hold $corners] < $hold_margin} {
  lappend misses hold
}
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  lappend misses limits
}
if {[dict get $before drc] > 0} {
  lappend misses drc
}
set missed [expr {[llength $misses] ? [join $misses {, }] : "none"}]
puts "eco: misses $missed"

set edits [dict create inserted 0 resized 0 removed 0 moved 0 rerouted 0]
set after $before
if {[llength $misses] > 0} {
  set block [ord::get_db_block]
  set filler_pattern {^(FILLER|DECAP)}

  # Cells and pins as routed, to find afterwards what the repairs touched.
  array set cell_before {}
  array set pin_net {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $filler_pattern $master]} {
      continue
    }
    set cell_before([$inst getName]) [list $master {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin_net([$inst getName]/[[$iterm getMTerm] getName]) [$net getName]
      }
    }
  }

  # REPAIR
  # The saved database holds no route guides, so global routing runs again
  # before the incremental route opens.
  remove_fillers
  set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
  global_route
  global_route -start_incremental
  # Only the nets that miss a limit are repaired, every other net held:
  # left free on the routed top, repair_design took one slew miss of 0.3 ps
  # as the cue to buffer 4,637 nets it judged long (runs top-1300-4 and
  # make-signoff-14, 5,696 and 5,793 cells).
  if {"limits" in $misses} {
    with_output_to_variable violators {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set limit_nets {}
    foreach line [split $violators \n] {
      if {[string match *VIOLATED* $line]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin ne ""} {
          lappend limit_nets [get_full_name [get_nets -of_objects $pin]]
        }
      }
    }
    set limit_nets [lsort -unique $limit_nets]
    # Nets held already, such as the spare ties, keep their hold afterwards.
    set held {}
    foreach net [get_nets -hierarchical *] {
      set name [get_full_name $net]
      set db_net [[ord::get_db_block] findNet $name]
      if {$name ni $limit_nets && ($db_net eq "NULL" || ![$db_net isDoNotTouch])} {
        lappend held $net
      }
    }
    puts "eco: limit repair on [llength $limit_nets] nets: [join $limit_nets { }]"
    set_dont_touch $held
    repair_design -slew_margin 0 -cap_margin 0
    unset_dont_touch $held
  }
  if {"setup" in $misses} {
    # A swap to the faster threshold voltage changes no footprint, so the
    # few paths under the margin may take one.
    repair_timing -setup -setup_margin $setup_margin_eco -skip_cell_moves
  }
  # Hold repair pads only the ends under the margin. Left to itself it pads
  # those just over it too: 485 buffers in place of 12 on the tile. A hold
  # buffer must leave the setup margin to every path through it, or one on
  # out_ready's net took the merger's clock gate from +27.5 to +3.9 ps.
  if {"hold" in $misses} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_eco -hold_missed_only -skip_cell_moves
  }

  # LEGALIZE
  # Unchanged cells are locked, so that only new and resized ones move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # TOUCHED NETS
  # A net is routed again where one of its pins is new, gone, moved or on a
  # resized cell.
  array set touched {}
  array set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $filler_pattern $master]} {
      continue
    }
    set present($name) 1
    set changed 1
    if {![info exists cell_before($name)]} {
      dict incr edits inserted
    } elseif {[lindex $cell_before($name) 0] ne $master} {
      dict incr edits resized
    } elseif {[lrange $cell_before($name) 1 2] ne [$inst getLocation]} {
      dict incr edits moved
    } else {
      set changed 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin $name/[[$iterm getMTerm] getName]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set old_name [expr {[info exists pin_net($pin)] ? $pin_net($pin) : ""}]
      if {$changed || $net_name ne $old_name} {
        foreach each [list $net_name $old_name] {
          if {$each ne ""} {
            set touched($each) 1
          }
        }
      }
    }
  }
  foreach name [array names cell_before] {
    if {![info exists present($name)]} {
      dict incr edits removed
      foreach pin [array names pin_net $name/*] {
        set touched($pin_net($pin)) 1
      }
    }
  }
  foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict incr edits rerouted
  }

  # ROUTE
  # Fill goes in ahead of the router, as in the detail-route stage: decaps
  # placed after routing can break spacing to wires.
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/5_3_eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_placement

  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set after [measure_layout $corners $report_dir/5_3_eco_drc.rpt]
} else {
  file copy -force $report_dir/5_3_eco_drc_in.rpt $report_dir/5_3_eco_drc.rpt
}

# REPORTS
set parasitics none
source flow/report_stage.tcl

set lines [list "ECO round of $design on $build_dir/5_2_route.odb" \
  "hold margin $hold_margin ps, setup margin $setup_margin_eco ps" \
  "misses $missed" "" \
  [format "%-24s %8s" "edit" "count"]]
foreach kind {inserted resized removed moved rerouted} {
  set label [dict get {inserted "cells inserted" resized "cells resized" removed "cells removed" \
    moved "cells moved" rerouted "nets rerouted"} $kind]
  lappend lines [format "%-24s %8d" $label [dict get $edits $kind]]
}
lappend lines "" [format "%-24s %8s %8s" "check" "before" "after"]
foreach corner $corners {
  foreach kind {setup hold} {
    lappend lines [format "%-24s %+8.1f %+8.1f" "$kind slack $corner (ps)" \
      [dict get $before ${kind}_$corner] [dict get $after ${kind}_$corner]]
  }
}
foreach kind {slew capacitance fanout drc} {
  set label [dict get {slew "slew violations" capacitance "capacitance violations" \
    fanout "fanout violations" drc "router DRC markers"} $kind]
  lappend lines [format "%-24s %8d %8d" $label [dict get $before $kind] [dict get $after $kind]]
}
set handle [open $report_dir/5_3_eco.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# VERDICT
# The round must leave no check worse than it found it, at the report's
# resolution of 0.1 ps, or it writes no database. Setup may give up what
# hold buffers take while it stays over the setup margin: at 769 ps the
# top's 192 hold buffers took it from +40.4 to +25.3 ps (run top-1300-2).
set worse {}
foreach kind {setup hold} {
  set was [format %.1f [worst $before $kind $corners]]
  set is [format %.1f [worst $after $kind $corners]]
  if {$is < $was && !($kind eq "setup" && $is >= $setup_margin_eco)} {
    lappend worse "$kind slack $was -> $is ps"
  }
}
foreach kind {slew capacitance fanout drc} {
  if {[dict get $after $kind] > [dict get $before $kind]} {
    lappend worse "$kind [dict get $before $kind] -> [dict get $after $kind]"
  }
}
if {[llength $worse] > 0} {
  error "eco: the round left [join $worse {, }]"
}

# SAVE
write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
