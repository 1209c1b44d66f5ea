source flow/settings/top.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
read_liberty $tile_dir/${tile_master}_[string tolower $corner].lib
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

# SPINE
# The spine stage next to each tile, both ways, is held to the stack channel
# below that tile, so that the tile's ports see a short wire. The middle
# stages are held to the stack channel nearest to a point part of the way
# from the hub to the tile: short of halfway, since the first hop also
# carries the hub's logic.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]
set channels [dict create]
set lanes {}
foreach tile [$db_block getInsts] {
  if {[[$tile getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$tile getBBox]
  dict set channels [$tile getName] [list [expr {[$box xMin] - int(round($channel_corridor * $dbu))}] \
    [expr {[$box yMin] - int(round($channel_stack * $dbu))}] \
    [expr {[$box xMax] + int(round($channel_east * $dbu))}] [$box yMin]]
  lappend lanes $tile
}

# The hub fills the slot under the lowest tile of the west column.
set west_floor [$die yMax]
foreach tile $lanes {
  if {[[$tile getBBox] xMax] <= ([$die xMin] + [$die xMax]) / 2} {
    set west_floor [expr {min($west_floor, [lindex [dict get $channels [$tile getName]] 1])}]
  }
}
set hub_x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 4}]
set hub_y [expr {([$die yMin] + $west_floor) / 2}]

proc box_center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# One region a channel: a channel can hold the stages of several lanes, and
# the legalizer takes no overlapping regions.
set members_of [dict create]
foreach tile $lanes {
  set name [$tile getName]
  set prefix [string range $name 0 [string last "." $name]]
  lassign [box_center [dict get $channels $name]] tile_x tile_y
  set half_x [expr {$hub_x + $spine_middle_share * ($tile_x - $hub_x)}]
  set half_y [expr {$hub_y + $spine_middle_share * ($tile_y - $hub_y)}]
  set middle $name
  set best -1
  dict for {other box} $channels {
    lassign [box_center $box] x y
    set distance [expr {abs($x - $half_x) + abs($y - $half_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set middle $other
    }
  }
  foreach stage $spine_tile_stages {
    dict lappend members_of $name "$prefix$stage."
  }
  foreach stage $spine_middle_stages {
    dict lappend members_of $middle "$prefix$stage."
  }
  puts "spine: [lindex $spine_tile_stages 0] of $name below it, [lindex $spine_middle_stages 0] below $middle"
}

dict for {channel prefixes} $members_of {
  set region [odb::dbRegion_create $db_block "spine_$channel"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $channels $channel]
  set group [odb::dbGroup_create $region "spine_$channel"]
  set members 0
  foreach inst [$db_block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "no spine cells for the channel below $channel"
  }
}

# FIRST PLACEMENT
global_placement -density $place_density -skip_routability
source flow/scan_stitch.tcl

# Sign-off wants a buffer at every port that switches; the stitched scan
# outputs and a few high-fanout inputs had none.
buffer_ports

# PLACEMENT
# The placer weights nets by slack but leaves the netlist alone: its own
# buffering plans every long net by load whatever its slack, and took 30,000
# repeaters on wires that met timing unbuffered. Repair below buffers only
# for the limits and for setup.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# LONG NETS
# Nets that span more than a hop within a channel go on the upper layers,
# over the macros and tiles, and estimates and repair take them so.
source flow/long_nets.tcl
puts "long nets: [llength $long_nets] over $long_net_length um, routed on $long_net_layers"
source flow/spares.tcl
estimate_parasitics -placement

# The scan enable also reaches every tile: the same flow-only fanout bound
# as in the tile gives it a tree.
set_max_fanout $scan_enable_fanout [get_ports $scan_enable]

# A slew that meets the limit only just at placement missed it after
# routing on nets of a few hundred loads, so repair keeps a margin.
repair_design -case_ports -slew_margin $repair_slew_margin
detailed_placement

# Setup repair here only sizes. Sizing alone cleared every miss (-72.5 ps
# to +37.7 ps), and the buffering that followed it added 8,849 buffers for
# slack that no path needed (top-spares-5).
repair_timing -setup -skip_vt_swap -skip_buffering
detailed_placement
check_placement

# REPORTS
set stage 3_place
source flow/report_stage.tcl

# SAVE
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
