source flow/settings/top.tcl
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
read_liberty $tile_dir/${tile_master}_[string tolower $corner].lib
read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block master_name} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc size_of {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# MACROS BY QUERY
set tiles [instances_of $block $tile_master]
set alphas [instances_of $block $alpha_master]
set samples [instances_of $block $sample_master]
set stores [instances_of $block $store_master]
if {[llength $alphas] != 3 * [llength $tiles] || [llength $samples] != [llength $tiles] || [llength $stores] != 1} {
  error "expected 3 $alpha_master and 1 $sample_master a tile and one $store_master, found [llength $alphas], [llength $samples], [llength $stores] for [llength $tiles] tiles"
}

# Each SRAM belongs to the tile that its memory interface serves, found by
# walking a few cells out from its pins. Clock and other wide nets are
# skipped, since they reach every tile.
proc owning_tile {macro tile_master} {
  set frontier {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend frontier $net
    }
  }
  set seen_nets [dict create]
  set seen_insts [dict create [$macro getName] 1]
  set hits [dict create]
  for {set depth 0} {$depth < 4 && [dict size $hits] == 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen_nets [$net getName]] || [llength [$net getITerms]] > 64} {
        continue
      }
      dict set seen_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen_insts [$inst getName]]} {
          continue
        }
        dict set seen_insts [$inst getName] 1
        if {[[$inst getMaster] getName] eq $tile_master} {
          dict incr hits [$inst getName]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
    }
    set frontier $next
  }
  set best ""
  set best_count 0
  dict for {name count} $hits {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "[$macro getName] reaches no tile"
  }
  return $best
}

set alphas_of [dict create]
set sample_of [dict create]
foreach macro $alphas {
  dict lappend alphas_of [owning_tile $macro $tile_master] $macro
}
foreach macro $samples {
  dict lappend sample_of [owning_tile $macro $tile_master] $macro
}
foreach tile $tiles {
  set name [$tile getName]
  if {![dict exists $alphas_of $name] || [llength [dict get $alphas_of $name]] != 3 ||
      ![dict exists $sample_of $name] || [llength [dict get $sample_of $name]] != 1} {
    error "tile $name does not own exactly three metric macros and one sample macro"
  }
}

# OUTLINE
# A tile unit is [A, B mirrored][memory channel][C and the sample macro][clock
# corridor][tile][east strip], above a stack channel. Every macro faces the
# memory channel, so the memory interface stands within a macro's width of
# all four of its macros, and only the tile's own ports cross a macro. The L holds three unit slots in
# each of its quarters, less the north-east one: the hub takes the lowest
# slot of the south-west quarter.
lassign [size_of $block $tile_master] tile_width tile_height
lassign [size_of $block $alpha_master] alpha_width alpha_height
lassign [size_of $block $sample_master] sample_width sample_height
lassign [size_of $block $store_master] store_width store_height

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
# Origins keep the row, site and M4/M5 track grids of the tile and the
# macros in step with the top's.
set grid_x 0.432
set grid_y 2.16
set unit_width [snap [expr {$alpha_width + $channel_memory + max($alpha_width, $sample_width) + $channel_corridor + $tile_width + $channel_east}] $grid_x]
set upper_offset [snap [expr {$alpha_height + $macro_stack_gap}] $grid_y]
set slot_height [snap [expr {max($tile_height, $upper_offset + max($alpha_height, $sample_height)) + $channel_stack}] $grid_y]
# The slot is rounded up to the row and track grid, which widens the stack
# channel by up to 2.16 um: it must still hold the limit between tiles.
if {$slot_height - $tile_height > $channel_stack_limit} {
  error [format "stack channel %.2f um over the limit of %.1f um" [expr {$slot_height - $tile_height}] $channel_stack_limit]
}
# The two columns stand twice the core margin apart, so that the core's
# edge along the notch is the west column's east edge and the macros of the
# two columns do not abut.
set column_gap [expr {2 * $core_margin}]
set column_pitch [expr {$unit_width + $column_gap}]
set core_width [expr {2 * $unit_width + $column_gap}]
set core_height [expr {6 * $slot_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$core_margin + 3 * $slot_height}]
puts [format "outline: unit %.3f x %.3f um, die %.3f x %.3f um, notch above %.3f right of %.3f" \
  $unit_width $slot_height $die_width $die_height $notch_y $notch_x]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -site $row_site -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl
source $::env(PNR_HOOKS)/tracks.tcl

# MACRO PLACEMENT
# Slots from the hub outwards: two above the hub, three on the north arm,
# three on the east arm from the south edge up.
set slots {}
foreach row {1 2 3 4 5} {
  lappend slots [list 0 $row]
}
foreach row {0 1 2} {
  lappend slots [list 1 $row]
}
if {[llength $tiles] > [llength $slots]} {
  error "[llength $tiles] tiles do not fit the [llength $slots] slots of the outline"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

foreach tile $tiles slot [lrange $slots 0 [expr {[llength $tiles] - 1}]] {
  lassign $slot column row
  # Each slot keeps its stack channel below the tile, where the spine enters,
  # and the tile at its top, on the grid.
  set unit_x [expr {$core_margin + $column * $column_pitch}]
  set unit_y [expr {$core_margin + $row * $slot_height + floor(($slot_height - $tile_height) / $grid_y + 1e-9) * $grid_y}]
  set middle_x [snap [expr {$unit_x + $alpha_width + $channel_memory}] $grid_x]
  set tile_x [snap [expr {$middle_x + max($alpha_width, $sample_width) + $channel_corridor}] $grid_x]
  place_fixed $tile $tile_x $unit_y R0

  # A and B stand on the west side of the memory channel, mirrored so that
  # their pins face it. C and the sample macro stand on its east side, pins
  # facing west, with their backs to the tile.
  # The upper macro of each stack stands a row or two above the lower one:
  # abutting, the router could not reach the upper macro's lowest pin
  # between the two macros' obstructions and supply pins.
  lassign [dict get $alphas_of [$tile getName]] alpha_a alpha_b alpha_c
  set upper_y [expr {$unit_y + $upper_offset}]
  place_fixed $alpha_a $unit_x $unit_y MY
  place_fixed $alpha_b $unit_x $upper_y MY
  place_fixed $alpha_c $middle_x $unit_y R0
  place_fixed [dict get $sample_of [$tile getName]] $middle_x $upper_y R0
}

# The store stands in the hub near the port corner, its pins facing the
# configuration logic between it and the west edge.
lassign $hub_store_offset store_dx store_dy
place_fixed [lindex $stores 0] [snap [expr {$core_margin + $store_dx}] $grid_x] [snap [expr {$core_margin + $store_dy}] $grid_y] R0

source flow/scan_swap.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/top_pdn.tcl

# PINS
# The input stream and scan enter on the west edge beside the hub, the LLR
# stream leaves on the south edge beside it.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set hub_top [expr {$core_margin + $slot_height}]
set hub_right [expr {$core_margin + $unit_width}]
set west_ports {}
foreach pattern $pins_west {
  lappend west_ports {*}[get_ports $pattern]
}
set south_ports {}
foreach pattern $pins_south {
  lappend south_ports {*}[get_ports $pattern]
}
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$core_margin}]-$hub_top
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$core_margin}]-$hub_right
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
source flow/pins_from_table.tcl
place_pins_from_table $pin_table

# SAVE
report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
