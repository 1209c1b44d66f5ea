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
proc arrival {iterm corner} {
  return [get_property [pin_of $iterm] [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]]
}
proc mean_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm $corner]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [um [expr {$x / [llength $iterms]}]] [um [expr {$y / [llength $iterms]}]]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A net must not share its name with a cell: the parasitics of such nets
# were left unannotated by the sign-off timer.
proc new_clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_driver"]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  if {$input ne "NULL"} {
    [$cell findITerm A] connect $input
  }
  lappend ::clock_cells $cell
  return $net
}
set clock_cells {}

# CLOCK SINKS
# Every clock pin leaves the port's net. The trunk below reaches each one
# through the drive point of its slot.
set clock_net [[$block findBTerm $clock_port] getNet]
set registers {}
set srams {}
set tiles {}
set gates {}
set spare_flops {}
foreach inst [$block getInsts] {
  set clock [clock_iterm $inst]
  if {$clock eq "NULL" || [$clock getNet] ne $clock_net} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match $spare_names [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {$master eq $tile_master} {
    lappend tiles $inst
  } elseif {$master in $sram_macros} {
    lappend srams $inst
  } elseif {[string match $clock_gate_pattern $master]} {
    lappend gates $inst
  } else {
    lappend registers $inst
  }
  $clock disconnect
}
puts "clock sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAMs, [llength $tiles] tiles"

# PORT REGISTERS
# The registers that take the stream's and the LLR port's inputs are
# clocked ahead of the others by port_register_lead. An input's path pays
# the derates on the whole tree at both corners: at SS the input delay
# counts from the late mean arrival and the register is clocked early, and
# at FF the early mean asks the path for the derates' spread in hold, which
# hold buffers give at about 2.7 times as much delay at SS. A register
# clocked earlier asks less of that at FF and gives up less at SS (run
# top-fork-3: out_ready to the merger's skid flag at +8.6 ps at SS behind
# two hold buffers of 54 ps). The lead costs the paths into these registers
# as much setup at SS (the input buffer's flags, the merger's offer into
# its two flags), and the paths out of them as much hold at FF: out_valid
# at its port and the scan hops in shift mode, which sign-off times. The
# lead stays inside the top's skew bound with the other registers (run
# top-ports-3; at 15 and 10 ps, top-ports-1, it did not).
set register_names [dict create]
foreach inst $registers {
  dict set register_names [$inst getName] $inst
}
set port_capture [dict create]
foreach pin [get_fanout -from [get_ports -filter "direction == input" $port_register_inputs] -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [dict exists $register_names [$inst getName]]} {
    dict set port_capture [$inst getName] 1
  }
}
puts "clock: [dict size $port_capture] registers take the ports $port_register_inputs"
if {[dict size $port_capture] == 0} {
  error "no register takes the ports $port_register_inputs"
}

# SLOTS
# A slot is a tile with its macros and the channel below it. The hub's slot
# is the place below the lowest tile of the store's column. Each column
# carries the trunk in its vertical channel that faces the other column,
# and a slot's drive point stands there, in the channel below its tile.
set slot_names {}
foreach tile $tiles {
  set name [$tile getName]
  set lane [string range $name 0 [string first . $name]]
  set box [$tile getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  foreach sram $srams {
    if {[string first $lane [$sram getName]] != 0} {
      continue
    }
    set sram_box [$sram getBBox]
    set left [expr {min($left, [um [$sram_box xMin]])}]
    set right [expr {max($right, [um [$sram_box xMax]])}]
  }
  lappend slot_names $name
  set slot_tile($name) $tile
  set slot_box($name) [list $left [um [$box yMin]] $right [um [$box yMax]]]
  set slot_inner($name) [list [um [$box xMin]] [um [$box xMax]]]
}
set columns [lsort -real -unique [lmap name $slot_names {lindex $slot_box($name) 0}]]
if {[llength $columns] != 2} {
  error "found [llength $columns] columns of tiles, not two"
}
set bottoms [lsort -real -unique [lmap name $slot_names {lindex $slot_box($name) 1}]]
set slot_pitch [expr {[lindex $bottoms 1] - [lindex $bottoms 0]}]
lassign $slot_box([lindex $slot_names 0]) left bottom right top
set channel_height [expr {$slot_pitch - ($top - $bottom)}]

# The corridor of every slot is the strip between its middle macros and the
# tile, beside the memory channel where the slot's registers and SRAMs
# stand.
foreach name $slot_names {
  lassign $slot_box($name) left bottom right top
  lassign $slot_inner($name) tile_left tile_right
  set lane [string range $name 0 [string first . $name]]
  set facing $left
  foreach sram $srams {
    if {[string first $lane [$sram getName]] != 0} {
      continue
    }
    set sram_box [$sram getBBox]
    if {[um [$sram_box xMax]] <= $tile_left} {
      set facing [expr {max($facing, [um [$sram_box xMax]])}]
    }
  }
  set corridor($left) [expr {($facing + $tile_left) / 2.0}]
  set east_strip($left) [expr {$tile_right + $channel_east / 2.0}]
  set slot_box($name) [list $left [expr {$bottom - $channel_height}] $right $top]
  set drive($name) [list $corridor($left) [expr {$bottom - $channel_height / 2.0}]]
}

set stores [lmap sram $srams {expr {[[$sram getMaster] getName] eq $store_master ? $sram : [continue]}}]
if {[llength $stores] != 1} {
  error "found [llength $stores] configuration stores, not one"
}
set store [lindex $stores 0]
set store_x [um [[$store getBBox] xMin]]
set hub_column [lindex $columns [expr {$store_x < [lindex $columns 1] ? 0 : 1}]]
set lowest ""
foreach name $slot_names {
  if {[lindex $slot_box($name) 0] == $hub_column &&
      ($lowest eq "" || [lindex $slot_box($name) 1] < [lindex $slot_box($lowest) 1])} {
    set lowest $name
  }
}
lassign $slot_box($lowest) left bottom right top
lappend slot_names hub
set slot_tile(hub) NULL
set slot_box(hub) [list $left [expr {$bottom - $slot_pitch}] $right $bottom]
set drive(hub) [list [lindex $drive($lowest) 0] [expr {[lindex $drive($lowest) 1] - $slot_pitch}]]
foreach name $slot_names {
  set slot_registers($name) {}
}

# Registers, gates and SRAM groups belong to the slot that holds them, or
# else to the nearest one.
proc slot_at {x y} {
  set best ""
  set best_distance 1e18
  foreach name $::slot_names {
    lassign $::slot_box($name) left bottom right top
    set dx [expr {max(0.0, max($left - $x, $x - $right))}]
    set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
    if {$dx + $dy < $best_distance} {
      set best $name
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}
foreach inst [concat $registers $gates] {
  lassign [$inst getLocation] x y
  lappend slot_registers([slot_at [um $x] [um $y]]) $inst
}

# A group is the SRAMs of one lane that share a column (metric macros A and
# B, macro C with the sample macro), or the store alone.
set groups [dict create]
foreach sram $srams {
  set name [$sram getName]
  dict lappend groups "[string range $name 0 [string first . $name]][[$sram getBBox] xMin]" $sram
}

# TRUNK
# Slots stack in groups of three in each column. A group's junction is the
# drive point of its middle slot, and the junction of the groups stands
# between the corridors, level with the middle of the junctions, so that
# every group is the same way from it. Every drive point is then reached
# through the same stages over the same length of wire: the common trunk,
# the arm of its group and the branch of its slot. The middle slot's drive
# point is the junction, and its chain makes up for the branch that it
# lacks.
# Where the trunk forks, each way starts at a buffer of its own beside the
# fork, so that every wire of the trunk has one driver and one end. With
# one buffer driving the three arms, or a group's three branches, the
# routed wire reached its loads through shared pieces of unequal length:
# the arms' ends came 13 ps apart at SS and the slots 20 ps (run pins-1).
set junctions {}
foreach column $columns {
  set members {}
  foreach name $slot_names {
    if {[lindex $slot_box($name) 0] == $column} {
      lappend members [list $name [lindex $drive($name) 1]]
    }
  }
  set members [lmap member [lsort -real -index 1 $members] {lindex $member 0}]
  if {[llength $members] % 3 != 0} {
    error "column at $column um holds [llength $members] slots, not groups of three"
  }
  foreach {low middle high} $members {
    lappend junctions [list $middle $column [list $low $middle $high]]
  }
}
set junction_ys [lmap junction $junctions {lindex $drive([lindex $junction 0]) 1}]
# The middle between the corridors falls inside a west tile, so the
# junction stands in the west column's east strip instead, and the shorter
# arms are padded below.
set center_x $east_strip([lindex $columns 0])
set center_y [expr {([tcl::mathfunc::min {*}$junction_ys] + [tcl::mathfunc::max {*}$junction_ys]) / 2.0}]

# The length of wire along a path of corners.
proc path_length {corners} {
  set length 0.0
  for {set i 0} {$i + 1 < [llength $corners]} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {$i + 1}]] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
# A point at some length of wire along a path of corners.
proc path_point {corners distance} {
  for {set i 0} {$i + 1 < [llength $corners]} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {$i + 1}]] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg + 1e-6 || $i + 2 == [llength $corners]} {
      set share [expr {$leg > 0 ? min(1.0, $distance / $leg) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $leg}]
  }
}
# A path cut into SEGMENTS equal lengths of wire gets a buffer at each cut
# from FIRST to LAST (0 is the path's start, SEGMENTS its end), each driving
# the wire to the next; the net of the last one is returned, and runs on to
# the path's end if LAST is short of it.
proc lay_stages {input corners segments first last prefix} {
  set net $input
  set total [path_length $corners]
  for {set cut $first} {$cut <= $last} {incr cut} {
    set point [path_point $corners [expr {$total * $cut / $segments}]]
    set net [new_clock_cell $::trunk_buffer "${prefix}_$cut" {*}$point $net]
    lappend ::trunk_nets $net
  }
  return $net
}

set trunk_nets {}
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [expr {max([um [$port_box xMin]], $core_margin + 1.0)}]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [new_clock_cell $trunk_buffer clock_root $port_x $port_y $clock_net]
lappend trunk_nets $root
foreach junction $junctions {
  if {"hub" in [lindex $junction 2]} {
    set hub_junction [lindex $junction 0]
  }
}
lassign $drive($hub_junction) hub_junction_x hub_junction_y
set common [list [list $port_x $port_y] [list $port_x $hub_junction_y] [list $hub_junction_x $hub_junction_y] \
  [list $hub_junction_x $center_y] [list $center_x $center_y]]
set common_stages [expr {max(1, round([path_length $common] / $trunk_stage_length))}]
# The common trunk's last wire ends at the arms' own buffers.
set center_net [lay_stages $root $common $common_stages 1 [expr {$common_stages - 1}] clock_trunk]

# Each arm goes across to its group's corridor and along it to the
# junction. An arm shorter than the longest first runs past its corridor
# and back by half the difference.
set arms [dict create]
foreach junction $junctions {
  lassign $junction middle column members
  lassign $drive($middle) junction_x junction_y
  dict set arms $middle [list [list $center_x $center_y] [list $junction_x $center_y] [list $junction_x $junction_y]]
}
set longest_arm [tcl::mathfunc::max {*}[lmap arm [dict values $arms] {path_length $arm}]]
set arm_lengths {}
foreach junction $junctions {
  lassign $junction middle column members
  lassign $drive($middle) junction_x junction_y
  set arm [dict get $arms $middle]
  set pad [expr {($longest_arm - [path_length $arm]) / 2.0}]
  if {$pad > 0.0} {
    set past [expr {$junction_x + ($junction_x >= $center_x ? $pad : -$pad)}]
    set arm [linsert $arm 1 [list $past $center_y]]
  }
  lappend arm_lengths [path_length $arm]
  # The arm starts at its own buffer beside the trunk's end, and its last
  # wire ends at its branches' own buffers.
  set group_net [lay_stages $center_net $arm $arm_stages 0 [expr {$arm_stages - 1}] \
    clock_arm_[regsub -all {[^A-Za-z0-9]+} $middle _]]
  foreach name $members {
    lassign $drive($name) x y
    set branch [list [list $junction_x $junction_y] [list $x $y]]
    # The branch starts at its own buffer beside the junction and ends at
    # one on the drive point.
    set slot_net($name) [lay_stages $group_net $branch $branch_stages 0 $branch_stages \
      clock_branch_[regsub -all {[^A-Za-z0-9]+} $name _]]
    puts [format "clock branch %s: %.1f um from its junction, arm %.1f um, common %.1f um in %d stages" $name \
      [path_length $branch] [lindex $arm_lengths end] [path_length $common] $common_stages]
  }
}
if {[tcl::mathfunc::max {*}$arm_lengths] - [tcl::mathfunc::min {*}$arm_lengths] > $trunk_length_tolerance} {
  error "the arms of the trunk differ by more than $trunk_length_tolerance um: $arm_lengths"
}

# SLOT CHAINS
# Below its drive point each slot has a chain of buffers, and every sink of
# the slot takes its clock from the chain net that brings it to its aim:
# the root of the registers' tree, the tile's clock pin ahead of the
# registers by the tile's own tree delay, the SRAM groups their lead before
# their writers (design review R11), and a clock gate as much before the
# registers as its own tree takes. Every tap's buffer stands beside the
# chain and drives the wire to its sinks, so that no long wire loads the
# chain and moves the other taps. An SRAM group further away is reached
# through repeaters on wide wire, the last beside the group and sized to
# the aim: a single wire of 205 um from the chain took 44 ps at SS and left
# 132 ps of slew, whatever the corner, so the SRAM led its writers by 20 ps
# at SS and 2 ps at FF. Two SRAM clock pins load a tap with 50 fF, so SRAM
# taps are sized from the stronger cells.
proc slot_label {slot} {
  return [regsub -all {[^A-Za-z0-9]+} $slot _]
}
set taps {}
set port_roots {}
foreach name $slot_names {
  lassign $drive($name) x y
  set tile $slot_tile($name)
  if {$tile ne "NULL"} {
    lassign [center_of [list [$tile findITerm $tile_clock_pin]]] pin_x pin_y
  }
  set chain($name) [list $slot_net($name)]
  for {set index 1} {$index <= $chain_cells} {incr index} {
    lappend chain($name) [new_clock_cell $chain_buffer "clock_chain_[slot_label $name]_$index" $x $y [lindex $chain($name) end]]
  }
  if {$tile ne "NULL"} {
    set tile_net [new_clock_cell $tile_pin_buffer "clock_tile_[slot_label $name]" $x $y [lindex $chain($name) 0]]
    [$tile findITerm $tile_clock_pin] connect $tile_net
    lappend taps [list tile $name [driver_of $tile_net] $name {}]
  }
  set root_net [new_clock_cell $register_root_buffer "clock_registers_[slot_label $name]" $x $y \
    [lindex $chain($name) $register_tap_first]]
  set register_root($name) $root_net
  foreach inst $slot_registers($name) {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]] && ![dict exists $port_capture [$inst getName]]} {
      [clock_iterm $inst] connect $root_net
    }
  }
  lappend taps [list registers $name [driver_of $root_net] [driver_of $root_net] {}]
  set port_clocks($name) [lmap inst $slot_registers($name) {
    expr {[dict exists $port_capture [$inst getName]] ? [clock_iterm $inst] : [continue]}
  }]
  if {[llength $port_clocks($name)] > 0} {
    set port_net [new_clock_cell $register_root_buffer "clock_ports_[slot_label $name]" $x $y \
      [lindex $chain($name) $register_tap_first]]
    lappend port_roots $port_net
    foreach iterm $port_clocks($name) {
      $iterm connect $port_net
    }
    lappend taps [list ports $name [driver_of $port_net] $name {}]
  }
}

# Spare flops get leaves of their own: on their nearest registers' nets they
# stretched those leaves and set the top's skew and worst clock slew
# (release 1.2, 34.3 and 56.2 ps). Each slot's spares hang on a root of
# their own, aimed like the registers.
set slot_spares [dict create]
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  dict lappend slot_spares [slot_at [um $x] [um $y]] $spare
}
set spare_roots {}
foreach name $slot_names {
  if {![dict exists $slot_spares $name]} {
    continue
  }
  lassign $drive($name) x y
  set spare_net [new_clock_cell $register_root_buffer "clock_spares_[slot_label $name]" $x $y \
    [lindex $chain($name) $register_tap_first]]
  lappend spare_roots $spare_net
  foreach spare [dict get $slot_spares $name] {
    [clock_iterm $spare] connect $spare_net
  }
  lappend taps [list spares $name [driver_of $spare_net] $name {}]
}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set name [slot_at [um $x] [um $y]]
  set net [new_clock_cell $register_root_buffer "clock_gate_[slot_label [$gate getName]]" {*}$drive($name) \
    [lindex $chain($name) $gate_tap_first]]
  [clock_iterm $gate] connect $net
  lappend taps [list gate $name [driver_of $net] $gate {}]
}
dict for {group members} $groups {
  set pins [lmap sram $members {$sram findITerm $sram_clock_pin}]
  lassign [center_of $pins] x y
  set name [slot_at $x $y]
  set net [new_clock_cell $sram_tap_buffer "sram_clock_[slot_label $group]" {*}$drive($name) \
    [lindex $chain($name) $sram_tap_first]]
  lassign $drive($name) drive_x drive_y
  set tap_cell [driver_of $net]
  set trim_cell $tap_cell
  if {abs($x - $drive_x) + abs($y - $drive_y) > $sram_tap_reach} {
    $trim_cell swapMaster [$db findMaster $sram_far_buffer]
    set path [list [list $drive_x $drive_y] [list $x $drive_y] [list $x $y]]
    set stages [expr {max(1, round([path_length $path] / $sram_tap_stage_length))}]
    lappend trunk_nets $net
    set net [lay_stages $net $path $stages 1 $stages "sram_clock_[slot_label $group]_stage"]
    set trim_cell [driver_of $net]
    $trim_cell swapMaster [$db findMaster $sram_tap_buffer]
  }
  foreach pin $pins {
    $pin connect $net
  }
  lappend taps [list sram $name $tap_cell $group $members $trim_cell]
}
detailed_placement

# The trunk gets wide and spaced wires. Wider ones brought the registers'
# aim 20 to 34 ps earlier by the estimates, but once routed the registers
# came later and spread wider (three times the width: 609.0 ps and 42.1 ps
# of skew at SS, against 604.3 and 34.0 ps at twice; runs top-1300-5 and
# top-1300-8), and at four times the ECO round's hold buffers no longer
# routed (run top-1300-3).
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
# The trunk's wires, and the repeaters' wires to far SRAM groups, stay on
# M6 and M7: routed freely, one arm's first wire took 12 um of M3 to M5
# (run top-ports-1). Held there, that arm's slots still came 8 to 9 ps
# after the others (top-ports-2), which the taps take up by the arm's lag
# (ALIGNMENT); the SRAM leads were judged with these nets held (top-ports-3).
set trunk_net_names [lmap net $trunk_nets {$net getName}]
source $::env(PNR_HOOKS)/trunk_layers.tcl

set gated_registers [dict create]
foreach gate $gates {
  set pins {}
  foreach iterm [[[$gate findITerm $clock_gate_output] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      lappend pins $iterm
    }
  }
  dict set gated_registers [$gate getName] $pins
}

# CLOCK TREE
# The tree builder clocks each slot's registers from the end of its chain,
# and the registers behind each clock gate from the gate.
set_wire_rc -clock -layer M5
set tree_nets [lmap name $slot_names {$register_root($name) getName}]
foreach net [concat $spare_roots $port_roots] {
  lappend tree_nets [$net getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm $clock_gate_output] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -max_skew $cts_slot_skew -max_sink_slew $cts_max_sink_slew

puts "clock: [llength $spare_flops] spare flops on [llength $spare_roots] roots of their own"
set_propagated_clock [all_clocks]

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ESTIMATES
# The router's own hook, where it has one, reads the extraction rules into
# the placement estimates: the tree's routed arrivals then follow them within
# a few ps, where the plain wire values missed by up to 57 ps.
source $::env(PNR_HOOKS)/estimates.tcl
estimate_parasitics -placement

# ALIGNMENT
# The tile's own tree delay is the middle of the earliest and latest tree
# paths of its views. The tile pins lead the registers by it, less a lead
# of the registers on the tile: the paths from a tile's output registers to
# the memory interface's, a few um away, took most of the top's hold
# buffers, and those into the tile have the wire of the channel to give.
proc tile_insertion {corner} {
  set file [open $::tile_dir/${::tile_master}_[string tolower $corner].lib]
  set text [read $file]
  close $file
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $text -> values]} {
      error "no $kind in the tile's $corner view"
    }
    set sum [expr {$sum + [lindex [split $values ,] $::tile_insertion_index]}]
  }
  return [expr {$sum / 2.0}]
}
proc pin_arrival {cell pin corner} {
  return [get_property [get_pins "[$cell getName]/$pin"] [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]]
}
proc net_arrival {net corner} {
  return [pin_arrival [driver_of $net] Y $corner]
}
# The registers behind each gate and the slot's other registers, as they
# stand before the tree is built below them.
proc gated_clocks {gate} {
  return [dict get $::gated_registers [$gate getName]]
}
proc slot_clocks {slot} {
  set pins [concat [free_clocks $slot] $::port_clocks($slot)]
  foreach inst $::slot_registers($slot) {
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend pins {*}[gated_clocks $inst]
    }
  }
  return $pins
}
proc free_clocks {slot} {
  return [lmap inst $::slot_registers($slot) {
    expr {[string match $::clock_gate_pattern [[$inst getMaster] getName]] ||
      [dict exists $::port_capture [$inst getName]] ? [continue] : [clock_iterm $inst]}
  }]
}
proc sram_writers {members} {
  set inputs {}
  foreach sram $members {
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [pin_of $iterm]
      }
    }
  }
  set writers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [clock_iterm $inst] ne "NULL"} {
      lappend writers [clock_iterm $inst]
    }
  }
  return [lsort -unique $writers]
}
proc tap_clocks {kind slot key} {
  switch $kind {
    tile {return [list [$::slot_tile($slot) findITerm $::tile_clock_pin]]}
    registers {return [free_clocks $slot]}
    ports {return $::port_clocks($slot)}
    spares {return [lmap spare [dict get $::slot_spares $slot] {clock_iterm $spare}]}
    gate {return [gated_clocks $key]}
    sram {return [lmap sram [dict get $::groups $key] {$sram findITerm $::sram_clock_pin}]}
  }
}
# A tap's input moves to the chain net whose arrival, plus the time seen
# from the tap's input to what it clocks, comes nearest its aims at both
# corners.
proc retap {input slot seen aims} {
  set best 0
  set best_error 1e9
  for {set index 0} {$index < [llength $::chain($slot)]} {incr index} {
    set error 0.0
    foreach corner $::corners {
      set error [expr {max($error, abs([net_arrival [lindex $::chain($slot) $index] $corner] +
        [dict get $seen $corner] - [dict get $aims $corner]))}]
    }
    if {$error < $best_error} {
      set best $index
      set best_error $error
    }
  }
  $input disconnect
  $input connect [lindex $::chain($slot) $best]
  return $best
}

foreach corner $corners {
  set insertion($corner) [tile_insertion $corner]
}
set writers [dict create]
foreach tap $taps {
  lassign $tap kind name cell key members
  if {$kind eq "sram"} {
    dict set writers $key [sram_writers $members]
    if {[llength [dict get $writers $key]] == 0} {
      error "SRAM group $key has no writing register"
    }
  }
}
# Every slot can bring its registers no earlier than its register root on
# the drive point's own net. The registers aim at the latest of these, and
# the tile pins the tile's own tree ahead of it, less the lead, so that the
# slot whose tree is slowest still meets the aim.
# Each tap's aim at each corner, from the registers' aim of the pass.
# Each slot's lag: what routing adds to its arm of the trunk over the
# estimates (arm_routed_lag). The slot's taps that aim at the registers'
# time aim that much earlier; gates and SRAM groups aim at their own slot's
# registers and move with them.
set slot_lag [dict create]
foreach junction $junctions {
  lassign $junction middle column members
  foreach name $members {
    foreach corner $corners {
      dict set slot_lag $name $corner [expr {[dict exists $arm_routed_lag [slot_label $middle]] ?
        [dict get $arm_routed_lag [slot_label $middle] $corner] : 0.0}]
    }
  }
}
foreach key [dict keys $arm_routed_lag] {
  if {$key ni [lmap junction $junctions {slot_label [lindex $junction 0]}]} {
    error "arm_routed_lag names $key, which is no arm's middle slot"
  }
}
proc lag {slot corner} {
  return [dict get $::slot_lag $slot $corner]
}
proc tap_aims {kind slot key} {
  set aims [dict create]
  foreach corner $::corners {
    set lag [lag $slot $corner]
    switch $kind {
      registers {dict set aims $corner [expr {$::aim($corner) - $lag}]}
      spares {dict set aims $corner [expr {$::aim($corner) - $lag}]}
      ports {dict set aims $corner [expr {$::aim($corner) - [dict get $::port_register_lead $corner] - $lag}]}
      tile {dict set aims $corner [expr {$::aim($corner) - $::insertion($corner) + [dict get $::tile_alignment_lead $corner] - $lag}]}
      gate {dict set aims $corner [expr {[mean_arrival [free_clocks $slot] $corner] + $::gate_aim_delay}]}
      sram {dict set aims $corner [expr {[mean_arrival [dict get $::writers $key] $corner] - [dict get $::sram_clock_lead $corner]}]}
    }
  }
  return $aims
}
proc earliest {wanted corner} {
  set latest -1e9
  foreach tap $::taps {
    lassign $tap kind name cell key members
    if {$kind ne $wanted} {
      continue
    }
    set input [$cell findITerm A]
    set seen [expr {[mean_arrival [tap_clocks $kind $name $key] $corner] - [net_arrival [$input getNet] $corner]}]
    set latest [expr {max($latest, [net_arrival [lindex $::chain($name) 0] $corner] + $seen + [lag $name $corner])}]
  }
  return $latest
}

# The tile pins can come no earlier than from the first chain net either,
# so the registers also aim no earlier than the latest such tile's own
# registers less the lead: else every tile trails by more than the lead.
for {set pass 0} {$pass < $alignment_passes} {incr pass} {
  foreach corner $corners {
    set by_registers [expr {[earliest registers $corner] + $register_aim_margin}]
    set by_tiles [expr {[earliest tile $corner] + $insertion($corner) - [dict get $tile_alignment_lead $corner]}]
    set aim($corner) [expr {max($by_registers, $by_tiles)}]
    puts [format "clock aim, pass %d: registers at %.1f ps at %s (%.1f by the registers, %.1f by the tiles)" \
      $pass $aim($corner) $corner $by_registers $by_tiles]
  }
  foreach tap $taps {
    lassign $tap kind name cell key members
    set seen [dict create]
    set input [$cell findITerm A]
    set clocked [tap_clocks $kind $name $key]
    foreach corner $corners {
      dict set seen $corner [expr {[mean_arrival $clocked $corner] - [net_arrival [$input getNet] $corner]}]
    }
    set index [retap $input $name $seen [tap_aims $kind $name $key]]
    puts [format "clock tap, pass %d: %s %s of %s on chain net %d" $pass $kind [expr {$kind in {registers spares ports} ? "" : $key}] $name $index]
  }
  estimate_parasitics -placement
}

# Each tap then takes the size, and the chain net next to its own, that
# bring it nearest its aim: a chain cell is some 15 ps at SS, too coarse
# alone.
foreach kind {registers spares ports tile gate sram} {
  foreach tap $taps {
    lassign $tap tap_kind name cell key members trim_cell
    if {$tap_kind ne $kind} {
      continue
    }
    if {$trim_cell eq ""} {
      set trim_cell $cell
    }
    set aims [tap_aims $kind $name $key]
    set clocked [tap_clocks $kind $name $key]
    set input [$cell findITerm A]
    set here [lsearch -exact $chain($name) [$input getNet]]
    set best ""
    set best_error 1e9
    foreach index [list [expr {$here - 1}] $here [expr {$here + 1}]] {
      if {$index < 0 || $index >= [llength $chain($name)]} {
        continue
      }
      $input disconnect
      $input connect [lindex $chain($name) $index]
      foreach master [expr {$kind eq "sram" ? $sram_tap_cells : $tap_cells}] {
        $trim_cell swapMaster [$db findMaster $master]
        set error 0.0
        foreach corner $corners {
          set error [expr {max($error, abs([mean_arrival $clocked $corner] - [dict get $aims $corner]))}]
        }
        if {$error < $best_error} {
          set best [list $index $master]
          set best_error $error
        }
      }
    }
    lassign $best index master
    $input disconnect
    $input connect [lindex $chain($name) $index]
    $trim_cell swapMaster [$db findMaster $master]
    puts [format "clock tap of %s %s: chain net %d, %s, %.1f ps from its aim" $kind \
      [expr {$kind in {registers spares ports tile} ? $name : $key}] $index $master $best_error]
  }
}

# Chain cells beyond the last tap of their slot drive nothing and go.
foreach name $slot_names {
  while {[llength $chain($name)] > 1} {
    set net [lindex $chain($name) end]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
      break
    }
    set cell [driver_of $net]
    set clock_cells [lsearch -all -inline -not -exact $clock_cells $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set chain($name) [lrange $chain($name) 0 end-1]
  }
}
estimate_parasitics -placement

# No repair may resize or buffer the trunk, the chains or the taps.
foreach cell $clock_cells {
  set_dont_touch [get_cells [$cell getName]]
}

# REPAIR
source flow/vt_by_slack.tcl
swap_to_slvt_by_slack $slvt_swap_margin $slvt_share_limit $slvt_swap_batch $slvt_swap_rounds
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# REPORTS
set stage 4_cts
estimate_parasitics -placement
set all_clocks {}
foreach name $slot_names {
  set pins [slot_clocks $name]
  if {[dict exists $slot_spares $name]} {
    lappend pins {*}[lmap spare [dict get $slot_spares $name] {clock_iterm $spare}]
  }
  lappend all_clocks {*}$pins
  set line [format "clock slot %-20s %3d chain cells %5d registers" $name [expr {[llength $chain($name)] - 1}] [llength $pins]]
  foreach corner $corners {
    set values [lmap pin $pins {arrival $pin $corner}]
    append line [format ", %s mean %.1f, %.1f to %.1f" $corner [mean_arrival $pins $corner] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$slot_tile($name) ne "NULL"} {
      append line [format " (tile pin %.1f)" [arrival [$slot_tile($name) findITerm $tile_clock_pin] $corner]]
    }
  }
  puts $line
}
foreach net $trunk_nets {
  set cell [driver_of $net]
  puts [format "clock trunk %-40s SS %.1f FF %.1f ps, slew %.1f ps" [$cell getName] [pin_arrival $cell Y SS] \
    [pin_arrival $cell Y FF] [get_property [get_pins "[$cell getName]/Y"] slew_max_rise]]
}
foreach corner $corners {
  set values [lmap pin $all_clocks {arrival $pin $corner}]
  puts [format "clock registers %s: %d, insertion mean %.1f ps, skew %.1f ps" $corner [llength $values] \
    [mean_arrival $all_clocks $corner] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
foreach tap $taps {
  lassign $tap kind name cell key members
  if {$kind ne "sram"} {
    continue
  }
  set pins [lmap sram $members {$sram findITerm $sram_clock_pin}]
  set line [format "sram lead %-28s" $key]
  foreach corner $corners {
    append line [format ", %s %+.1f ps" $corner [expr {[mean_arrival [dict get $writers $key] $corner] - [mean_arrival $pins $corner]}]]
  }
  puts "$line ([llength [dict get $writers $key]] writers)"
}
source flow/report_stage.tcl

# SAVE
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
