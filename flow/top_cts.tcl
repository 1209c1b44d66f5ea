source flow/settings/top.tcl
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
foreach each $corners {
  read_liberty -corner $each $tile_dir/${tile_master}_[string tolower $each].lib
}
read_db $build_dir/3_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc early_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_min_rise]
}
proc late_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# SRAMS AND THEIR WRITERS
# A group is the SRAMs of one lane that share a column (metric macros A and
# B, macro C with the sample macro), or the store alone.
set srams {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  lappend srams $inst
  set name [$inst getName]
  set group "[string range $name 0 [string first . $name]][[$inst getBBox] xMin]"
  dict lappend groups $group $inst
}

set writer_clocks [dict create]
dict for {group members} $groups {
  set inputs {}
  foreach sram $members {
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [pin_of $iterm]
      }
    }
  }
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $start]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend clock_pins $iterm
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    error "SRAM group $group has no writing register"
  }
  dict set writer_clocks $group $clock_pins
}

# The SRAM clock pins are taken off the clock net during the tree, so that
# the tree builder does not balance them with the registers.
foreach sram $srams {
  [$sram findITerm $sram_clock_pin] disconnect
}

# CLOCK TREE
# The tiles' views carry their own insertion delay, so the tree reaches each
# tile's clock pin that much ahead of the top's registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each group gets its own buffer, fed from the tree cell whose output comes
# nearest to the group's writers' mean arrival at FF less the lead. The SRAM
# inputs need about 50 ps of hold against some 30 ps of clock to output, so
# an early clock takes most of their hold buffers away (design review R11).
# Taps are the tree's outputs, reached through buffers and inverters alone,
# so that no clock gate lies ahead of an SRAM. A tap out of phase with the
# clock port feeds an inverter in place of the buffer.
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set taps {}
set frontier [list [list [[$block findBTerm $clock_port] getNet] 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[matches_any $sram_tree_buffers $master]} {
        set phase $inverted
      } elseif {[matches_any $sram_tree_inverters $master]} {
        set phase [expr {!$inverted}]
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend taps [list $output $phase]
      lappend next [list [$output getNet] $phase]
    }
  }
  set frontier $next
}
if {[llength $taps] == 0} {
  error "no clock buffer to tap for the SRAMs"
}

set tap_cells [list [$db findMaster $sram_tap_buffer] [$db findMaster $sram_tap_inverter]]
set first_guess [list $sram_tap_buffer_delay $sram_tap_inverter_delay]
set taps_of [dict create]
dict for {group members} $groups {
  set sum 0.0
  foreach pin [dict get $writer_clocks $group] {
    set sum [expr {$sum + [early_arrival $pin]}]
  }
  set target [expr {$sum / [llength [dict get $writer_clocks $group]] - $sram_clock_lead}]
  set x 0
  set y 0
  foreach sram $members {
    set box [[$sram findITerm $sram_clock_pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} $group _]"
  set cell [odb::dbInst_create $block [lindex $tap_cells 0] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  foreach sram $members {
    [$sram findITerm $sram_clock_pin] connect $net
  }
  dict set taps_of $group [list $cell $x $y $target 0 [lindex $first_guess 0] NULL]
}

# The cell and its wire are guessed first, then taken as seen, for three
# passes.
proc tap_distance {tap x y} {
  set box [[$tap getInst] getBBox]
  return [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {group info} $taps_of {
    lassign $info cell x y target kind guess
    set best NULL
    set best_cost 1e9
    foreach entry $taps {
      lassign $entry tap phase
      set distance [tap_distance $tap $x $y]
      if {$distance > $sram_tap_reach} {
        continue
      }
      set delay [expr {$phase == $kind ? $guess : [lindex $first_guess $phase]}]
      set cost [expr {abs([early_arrival $tap] + $delay + $sram_tap_wire_delay * $distance - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
        set best_phase $phase
      }
    }
    if {$best eq "NULL"} {
      error "no clock tree cell within $sram_tap_reach um of SRAM group $group"
    }
    if {$best_phase != $kind} {
      $cell swapMaster [lindex $tap_cells $best_phase]
      set guess [lindex $first_guess $best_phase]
    }
    set input [$cell findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$best getNet]
    dict set taps_of $group [list $cell $x $y $target $best_phase $guess $best]
  }
  estimate_parasitics -placement
  dict for {group info} $taps_of {
    lassign $info cell x y target kind guess tap
    set first [[lindex [dict get $groups $group] 0] findITerm $sram_clock_pin]
    set seen [expr {[early_arrival $first] - [early_arrival $tap] - $sram_tap_wire_delay * [tap_distance $tap $x $y]}]
    dict set taps_of $group [list $cell $x $y $target $kind $seen $tap]
    puts [format "sram clock tap, pass %d: %s from %s by %s, arrival %.1f ps for %.1f" $pass $group \
      [[$tap getInst] getName] [[$cell getMaster] getName] [early_arrival $first] $target]
  }
}
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# REPORTS
set stage 4_cts
report_clock_skew
report_clock_latency
estimate_parasitics -placement
dict for {group members} $groups {
  set early 0.0
  set late 0.0
  foreach pin [dict get $writer_clocks $group] {
    set early [expr {$early + [early_arrival $pin]}]
    set late [expr {$late + [late_arrival $pin]}]
  }
  set count [llength [dict get $writer_clocks $group]]
  set first [[lindex $members 0] findITerm $sram_clock_pin]
  puts [format "sram clock %s: FF %+.1f ps, SS %+.1f ps against the mean of %d writers" $group \
    [expr {[early_arrival $first] - $early / $count}] [expr {[late_arrival $first] - $late / $count}] $count]
}
source flow/report_stage.tcl

# SAVE
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
