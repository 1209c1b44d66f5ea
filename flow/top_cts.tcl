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
proc insts_of {pins} {
  set found [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}
proc mean_arrival {iterms kind} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [pin_of $iterm] $kind]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}
proc center_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
# A net must not share its name with a cell: the parasitics of such nets
# were left unannotated by the sign-off timer.
proc new_clock_cell {master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master "${name}_driver"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  return $net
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
  foreach inst [insts_of [get_fanin -to $inputs -startpoints_only]] {
    if {[clock_iterm $inst] ne "NULL"} {
      lappend clock_pins [clock_iterm $inst]
    }
  }
  if {[llength $clock_pins] == 0} {
    error "SRAM group $group has no writing register"
  }
  dict set writer_clocks $group $clock_pins
}

# PORT REGISTERS
# The registers on the stream ports' paths get a branch of their own (design
# review R12). The ports' budgets count from the mean clock arrival of all
# the top's registers, so the branch is aimed at that mean. A register
# behind a clock gate goes with its gate.
set port_inputs [get_ports -filter "direction == input" {in_* out_*}]
set port_outputs [get_ports -filter "direction == output" {in_* out_*}]
set port_registers [dict create]
set port_gates [dict create]
set gated [dict create]
foreach inst [concat [insts_of [get_fanout -from $port_inputs -endpoints_only -flat]] \
  [insts_of [get_fanin -to $port_outputs -startpoints_only -flat]]] {
  set clock [clock_iterm $inst]
  if {$clock eq "NULL"} {
    continue
  }
  if {[string match $port_gate_pattern [[$inst getMaster] getName]]} {
    dict set port_gates [$inst getName] $inst
    continue
  }
  set driver NULL
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match $port_gate_pattern [[$driver getMaster] getName]]} {
    dict set port_gates [$driver getName] $driver
  } else {
    dict set port_registers [$inst getName] $inst
  }
}
dict for {name gate} $port_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set gated [[$iterm getInst] getName] 1
    }
  }
}
set port_sinks {}
dict for {name inst} $port_registers {
  lappend port_sinks [clock_iterm $inst]
}
set register_clocks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match $port_gate_pattern [[$inst getMaster] getName]] ||
      [dict exists $port_registers $name] || [dict exists $gated $name]} {
    continue
  }
  set clock [clock_iterm $inst]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend register_clocks $clock
  }
}
if {[dict size $port_registers] == 0} {
  error "found no port register"
}
puts "port branch: [dict size $port_registers] registers and [dict size $port_gates] clock gates"

# The SRAM clock pins and the port branch's sinks are taken off the clock
# net during the tree, so that the tree builder does not balance them with
# the other registers.
foreach sram $srams {
  [$sram findITerm $sram_clock_pin] disconnect
}
foreach iterm $port_sinks {
  $iterm disconnect
}
dict for {name gate} $port_gates {
  [clock_iterm $gate] disconnect
  $gate swapMaster [$db findMaster $port_gate_cell]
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

# TAPS
# Taps are the outputs of the tree's cells, reached through buffers and
# inverters alone, so that no clock gate lies ahead of a branch. Strong
# cells are taken first, each for one branch: a weak tree cell that took a
# branch's load made its own registers late. A tap out of phase with the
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
      if {[matches_any $tree_buffers $master]} {
        set phase $inverted
      } elseif {[matches_any $tree_inverters $master]} {
        set phase [expr {!$inverted}]
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend taps [list $output $phase [matches_any $tap_drivers $master]]
      lappend next [list [$output getNet] $phase]
    }
  }
  set frontier $next
}
if {[llength $taps] == 0} {
  error "no clock buffer to tap"
}

set tap_cells [list [$db findMaster $tap_buffer] [$db findMaster $tap_inverter]]
set first_guess [list $tap_buffer_delay $tap_inverter_delay]
set tapped [dict create]

# SRAM CLOCK TAPS
# Each group gets its own buffer, aimed at the group's writers' mean arrival
# at FF less the lead. The SRAM inputs need about 50 ps of hold against some
# 30 ps of clock to output, so an early clock takes most of their hold
# buffers away (design review R11).
dict for {group members} $groups {
  set pins {}
  foreach sram $members {
    lappend pins [$sram findITerm $sram_clock_pin]
  }
  lassign [center_of $pins] x y
  set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} $group _]"
  set net [new_clock_cell [lindex $tap_cells 0] $name $x $y]
  foreach pin $pins {
    $pin connect $net
  }
  dict set tapped $name [list [$block findInst "${name}_driver"] $x $y [list [dict get $writer_clocks $group] $sram_clock_lead] 0 \
    [lindex $first_guess 0] NULL [lindex $pins 0] {}]
}

# PORT BRANCH
# Leaf buffers of about port_leaf_sinks registers each on one trunk cell,
# aimed at the mean arrival at FF of the top's other registers. A
# clock gate takes the trunk's input, which must then be in phase with the
# clock port, and drives a trunk and leaves of its own: the trunk that
# spans the whole branch is slower than the gate, and the gate behind it
# left its registers 74 ps late at SS. The leaves are grouped by k-means on
# the sinks' places, since a leaf whose sinks lie far apart skews them.
proc sink_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc leaf_groups {sinks size most} {
  set sinks [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $sinks]
  set leaf_count [expr {int(ceil([llength $sinks] / double($size)))}]
  set centres {}
  for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    lappend centres [sink_place [lindex $sinks [expr {int(($leaf + 0.5) * [llength $sinks] / $leaf_count)}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $leaf_count {}]
    foreach sink $sinks {
      lassign [sink_place $sink] sx sy
      set nearest 0
      set nearest_distance 1e18
      for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
        lassign [lindex $centres $leaf] cx cy
        set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
        if {$distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list $sink]]
    }
    for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
      if {[llength [lindex $members $leaf]] > 0} {
        lset centres $leaf [center_of [lindex $members $leaf]]
      }
    }
  }
  # A crowded leaf is halved along its longer side.
  set leaves {}
  set pending [lsearch -all -inline -not -exact $members {}]
  while {[llength $pending] > 0} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] <= $most} {
      lappend leaves $group
      continue
    }
    set xs [lmap sink $group {lindex [sink_place $sink] 0}]
    set ys [lmap sink $group {lindex [sink_place $sink] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -command [list apply {{axis a b} {
      expr {[lindex [sink_place $a] $axis] < [lindex [sink_place $b] $axis] ? -1 : 1}
    }} $axis] $group]
    set half [expr {[llength $ordered] / 2}]
    lappend pending [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]
  }
  return $leaves
}
proc hang_leaves {leaves master prefix} {
  set inputs {}
  set index 0
  foreach leaf $leaves {
    lassign [center_of $leaf] x y
    set net [new_clock_cell $master "${prefix}_$index" $x $y]
    foreach sink $leaf {
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $net
    }
    lappend inputs [[[ord::get_db_block] findInst "${prefix}_${index}_driver"] findITerm A]
    incr index
  }
  return $inputs
}
set leaves [leaf_groups $port_sinks $port_leaf_sinks $port_leaf_sinks_most]
set trunk_loads [hang_leaves $leaves [$db findMaster $port_leaf_buffer] port_clock_leaf]
set gated_clocks {}
set gate_clocks {}
dict for {name gate} $port_gates {
  set gated_sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_sinks $iterm
      lappend gated_clocks $iterm
    }
  }
  set prefix "port_clock_gated_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set gated_leaves [hang_leaves [leaf_groups $gated_sinks $port_leaf_sinks $port_leaf_sinks_most] [$db findMaster $port_leaf_buffer] $prefix]
  lassign [center_of $gated_leaves] gx gy
  set gated_trunk [new_clock_cell [$db findMaster $port_leaf_buffer] "${prefix}_trunk" $gx $gy]
  foreach input $gated_leaves {
    $input connect $gated_trunk
  }
  [[$block findInst "${prefix}_trunk_driver"] findITerm A] connect [[$gate findITerm GCLK] getNet]
  lappend gate_clocks [clock_iterm $gate]
}
lassign [center_of $trunk_loads] x y
set trunk_net [new_clock_cell [$db findMaster $port_trunk_buffer] port_clock_trunk $x $y]
foreach load $trunk_loads {
  $load connect $trunk_net
}
dict set tapped port_clock_trunk [list [$block findInst port_clock_trunk_driver] $x $y [list $register_clocks 0.0] 0 \
  [lindex $first_guess 0] NULL [lindex $port_sinks 0] $gate_clocks]
puts "port branch: [llength $leaves] leaf buffers on the trunk, [dict size $port_gates] clock gates beside it"

# The cell and its wire are guessed first, then taken as seen, for three
# passes, and the aims are measured again in each, since the taps' loads
# move the tree.
proc tap_distance {tap x y} {
  set box [[$tap getInst] getBBox]
  return [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set used [dict create]
  dict for {name info} $tapped {
    lassign $info cell x y aim kind guess tap measured companions
    lassign $aim references lead
    set target [expr {[mean_arrival $references arrival_min_rise] - $lead}]
    # A strong cell that feeds no other branch is taken if there is one in
    # reach; then a strong one shared, then any tree cell.
    set best NULL
    foreach tier {{1 0} {1 1} {0 1}} {
      lassign $tier strong_only shared
      set best_cost 1e9
      foreach entry $taps {
        lassign $entry candidate phase strong
        if {($strong_only && !$strong) || (!$shared && [dict exists $used [[$candidate getInst] getName]]) ||
            ($phase && [llength $companions] > 0)} {
          continue
        }
        set distance [tap_distance $candidate $x $y]
        if {$distance > $tap_reach} {
          continue
        }
        set delay [expr {$phase == $kind ? $guess : [lindex $first_guess $phase]}]
        set cost [expr {abs([early_arrival $candidate] + $delay + $tap_wire_delay * $distance - $target)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $candidate
          set best_phase $phase
        }
      }
      if {$best ne "NULL"} {
        break
      }
    }
    if {$best eq "NULL"} {
      error "no clock tree cell within $tap_reach um of $name"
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
    foreach companion $companions {
      if {[$companion getNet] ne "NULL"} {
        $companion disconnect
      }
      $companion connect [$best getNet]
    }
    dict set used [[$best getInst] getName] 1
    dict set tapped $name [list $cell $x $y $aim $best_phase $guess $best $measured $companions]
  }
  estimate_parasitics -placement
  dict for {name info} $tapped {
    lassign $info cell x y aim kind guess tap measured companions
    lassign $aim references lead
    set target [expr {[mean_arrival $references arrival_min_rise] - $lead}]
    set seen [expr {[early_arrival $measured] - [early_arrival $tap] - $tap_wire_delay * [tap_distance $tap $x $y]}]
    dict set tapped $name [list $cell $x $y $aim $kind $seen $tap $measured $companions]
    puts [format "clock tap, pass %d: %s from %s by %s, arrival %.1f ps for %.1f" $pass $name \
      [[$tap getInst] getName] [[$cell getMaster] getName] [early_arrival $measured] $target]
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
  set first [[lindex $members 0] findITerm $sram_clock_pin]
  set writers [dict get $writer_clocks $group]
  puts [format "sram clock %s: FF %+.1f ps, SS %+.1f ps against the mean of %d writers" $group \
    [expr {[early_arrival $first] - [mean_arrival $writers arrival_min_rise]}] \
    [expr {[late_arrival $first] - [mean_arrival $writers arrival_max_rise]}] [llength $writers]]
}
set port_clocks [concat $port_sinks $gated_clocks]
foreach kind {arrival_min_rise arrival_max_rise} tag {FF SS} {
  set mean [mean_arrival $port_clocks $kind]
  set least 1e9
  set most -1e9
  foreach iterm $port_clocks {
    set arrival [get_property [pin_of $iterm] $kind]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
  }
  puts [format "port registers %s: %d, mean %.1f ps, %+.1f to %+.1f ps about it; all other registers %+.1f ps" $tag \
    [llength $port_clocks] $mean [expr {$least - $mean}] [expr {$most - $mean}] [expr {[mean_arrival $register_clocks $kind] - $mean}]]
}
source flow/report_stage.tcl

# SAVE
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
