source flow/settings/tile.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

# CORE SIZE
# The core is sized on the scan netlist: each plain flop counts at the area
# of the twin that replaces it below.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twin_area [dict create]
foreach {plain scan} $scan_flop_map {
  foreach vt $cell_flavours {
    set to [$db findMaster ${scan}_ASAP7_75t_$vt]
    dict set twin_area ${plain}_ASAP7_75t_$vt \
      [expr {double([$to getWidth]) * [$to getHeight] / $dbu / $dbu}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $row_site]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {$cell_area / $core_utilization}]
set rows [expr {int(ceil(sqrt($core_target * $core_aspect) / $row_height))}]
set sites [expr {int(ceil($core_target / ($rows * $row_height) / $site_width))}]
puts [format "core size for %.0f%%: %d rows of %d sites; frozen: %d rows of %d sites" \
  [expr {100.0 * $core_utilization}] $rows $sites $core_rows $core_sites]
set rows $core_rows
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "core size: cell area %.1f um2 (scan), core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $row_site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
source $::env(PNR_HOOKS)/tracks.tcl

source flow/scan_swap.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

source flow/tile_pdn.tcl

# PINS
# The alpha and sample ports face the memory channel on the west, where the
# top's memory interface stands between the macros, and the spine enters
# from the channel below.
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

place_pin -pin_name $pin_clock -layer $pin_layer_vertical \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# One scan pair per chain, each under its eighth of the core, so that a
# chain stitched up and back down one strip starts and ends beside its pins.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [expr {$die_width / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {($chain + 0.3) * $strip}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {($chain + 0.7) * $strip}] 0] -force_to_die_boundary
}

set east_ports {}
foreach pattern $pins_east {
  lappend east_ports {*}[get_ports $pattern]
}
set south_ports {}
foreach pattern $pins_south {
  foreach port [get_ports $pattern] {
    if {![string match "scan_in*" [get_name $port]] && ![string match "scan_out*" [get_name $port]]} {
      lappend south_ports $port
    }
  }
}
foreach band $pins_west_bands {
  lassign $band patterns low high order
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {$order eq "ordered"} {
    set_io_pin_constraint -pin_names [lsort -dictionary $names] -region left:$low-$high -group -order
  } else {
    set_io_pin_constraint -pin_names $names -region left:$low-$high
  }
}
if {[llength $east_ports] > 0} {
  set_io_pin_constraint -pin_names $east_ports -region right:*
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout
source flow/pins_from_table.tcl
place_pins_from_table $pin_table

# SAVE
report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
