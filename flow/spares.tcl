# SPARE CELLS
# Clusters of spare gates and flops for metal-only changes. Sourced after
# global placement, before repair.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

# PLACED CELLS
set bin_weight [dict create]
set logic_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {int(floor(([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu / $spare_bin))}]
  set y [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu / $spare_bin))}]
  dict incr bin_weight "$x $y"
  incr logic_cells
}

# FREE ROW SITES
# Repair, the clock tree and the hold fixes place cells after this point,
# along long nets and in the channels, and every one of them lands on a row
# site. The cover therefore runs over every bin that holds a row site clear
# of the blocks, so that a cell placed later lies within it too.
set obstacles {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_bins [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set cuts {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend cuts [list $x0 $x1]
    }
  }
  set free {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  set y [expr {int(floor(($row_y0 + $row_y1) / 2.0 / $spare_dbu / $spare_bin))}]
  foreach span $free {
    lassign $span x0 x1
    set first [expr {int(floor($x0 / double($spare_dbu) / $spare_bin))}]
    set last [expr {int(floor(($x1 - 1) / double($spare_dbu) / $spare_bin))}]
    for {set x $first} {$x <= $last} {incr x} {
      dict set row_bins "$x $y" 1
    }
  }
}

# A bin weighs one, and one more for each cell placed in it. A cell that
# global placement left over a block is counted nowhere: legalization moves
# it onto the rows, which the cover holds.
set bins {}
dict for {key unused} $row_bins {
  lassign $key x y
  set weight [expr {1 + ([dict exists $bin_weight $key] ? [dict get $bin_weight $key] : 0)}]
  lappend bins [list [expr {($x + 0.5) * $spare_bin}] [expr {($y + 0.5) * $spare_bin}] $weight]
}
if {[llength $bins] == 0} {
  error "spares: no free row site to cover"
}

# A cluster site is a row bin whose eight neighbours hold row sites too, all
# in the same region or in none, so that the cluster is laid out on rows and
# not pushed off a block's or a region's edge.
set region_of [dict create]
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    set first_x [expr {int(floor([$box xMin] / double($spare_dbu) / $spare_bin))}]
    set last_x [expr {int(floor(([$box xMax] - 1) / double($spare_dbu) / $spare_bin))}]
    set first_y [expr {int(floor([$box yMin] / double($spare_dbu) / $spare_bin))}]
    set last_y [expr {int(floor(([$box yMax] - 1) / double($spare_dbu) / $spare_bin))}]
    for {set x $first_x} {$x <= $last_x} {incr x} {
      for {set y $first_y} {$y <= $last_y} {incr y} {
        dict set region_of "$x $y" $region
      }
    }
  }
}
set site_bins [dict create]
dict for {key unused} $row_bins {
  lassign $key x y
  set own [expr {[dict exists $region_of $key] ? [dict get $region_of $key] : ""}]
  set inside 1
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set near "[expr {$x + $dx}] [expr {$y + $dy}]"
      if {![dict exists $row_bins $near] || [expr {[dict exists $region_of $near] ? [dict get $region_of $near] : ""}] ne $own} {
        set inside 0
      }
    }
  }
  if {$inside} {
    dict set site_bins $key 1
  }
}
puts "spares: $logic_cells placed cells, [llength $bins] row bins of $spare_bin um, [dict size $site_bins] of them sites"

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The site bin nearest to a point, optionally within a distance of an anchor.
proc nearest_site {point site_bins bin {anchor {}} {limit 0}} {
  set center_x [expr {int(floor([lindex $point 0] / $bin))}]
  set center_y [expr {int(floor([lindex $point 1] / $bin))}]
  set rings [expr {int(ceil(2.0 * ($limit > 0 ? $limit : 1000.0) / $bin)) + 2}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    set best {}
    set best_distance 1e18
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set rest [expr {$ring - abs($dx)}]
      foreach dy [expr {$rest == 0 ? 0 : [list -$rest $rest]}] {
        set key "[expr {$center_x + $dx}] [expr {$center_y + $dy}]"
        if {![dict exists $site_bins $key]} {
          continue
        }
        lassign $key x y
        set site [list [expr {($x + 0.5) * $bin}] [expr {($y + 0.5) * $bin}]]
        if {$anchor ne {} && [manhattan $site $anchor] > $limit} {
          continue
        }
        set distance [manhattan $site $point]
        if {$distance < $best_distance} {
          set best $site
          set best_distance $distance
        }
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return {}
}

proc nearest_center {point centers} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach center $centers {
    set distance [manhattan $point $center]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Each site moves to the site bin nearest to the weighted centroid of the
# bins that it serves, but only where every one of them stays within the
# cover radius.
proc settle_centers {centers bins cover site_bins bin} {
  for {set round 0} {$round < 8} {incr round} {
    set members [lrepeat [llength $centers] {}]
    foreach point $bins {
      set index [lindex [nearest_center $point $centers] 0]
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set moved 0
    set index 0
    foreach center $centers group $members {
      set sum_x 0.0
      set sum_y 0.0
      set sum_w 0
      foreach point $group {
        lassign $point x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr sum_w $weight
      }
      if {$sum_w > 0} {
        set site [nearest_site [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]] $site_bins $bin]
        set inside [expr {$site ne {}}]
        foreach point $group {
          if {!$inside || [manhattan $point $site] > $cover} {
            set inside 0
            break
          }
        }
        if {$inside && [manhattan $site $center] > 0.5} {
          lset centers $index $site
          set moved 1
        }
      }
      incr index
    }
    if {!$moved} {
      break
    }
  }
  return $centers
}

# CLUSTER SITES
# Farthest bin first, from the heaviest bin, until every bin lies within the
# cover radius of a site. Each new site serves the bins still uncovered within
# the cover of the farthest one: it stands at their centre by the Manhattan
# measure (the middle of their box in x + y and x - y), which covers all of
# them, moved to the nearest site bin that still covers the farthest.
set reach_of [lrepeat [llength $bins] 1e18]
set far [lindex [lsort -integer -decreasing -index 2 $bins] 0]
set centers {}
while 1 {
  set u_min 1e18
  set u_max -1e18
  set v_min 1e18
  set v_max -1e18
  foreach point $bins distance $reach_of {
    if {$distance > $spare_cover && [manhattan $point $far] <= $spare_cover} {
      lassign $point x y
      set u_min [expr {min($u_min, $x + $y)}]
      set u_max [expr {max($u_max, $x + $y)}]
      set v_min [expr {min($v_min, $x - $y)}]
      set v_max [expr {max($v_max, $x - $y)}]
    }
  }
  set u [expr {($u_min + $u_max) / 2.0}]
  set v [expr {($v_min + $v_max) / 2.0}]
  set site [nearest_site [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]] $site_bins $spare_bin \
    [lrange $far 0 1] $spare_cover]
  if {$site eq {}} {
    set site [lrange $far 0 1]
  }
  lappend centers $site

  set far_distance -1
  set index 0
  foreach point $bins distance $reach_of {
    set distance [expr {min($distance, [manhattan $point $site])}]
    lset reach_of $index $distance
    if {$distance > $far_distance} {
      set far $point
      set far_distance $distance
    }
    incr index
  }
  if {$far_distance <= $spare_cover} {
    break
  }
}
set centers [settle_centers $centers $bins $spare_cover $site_bins $spare_bin]

# COUNT
# Spare gates must make 1% of the level's own cells at the end of the flow,
# and later stages add cells, so spare_min_gates comes from the level's final
# count and 1% of the cells placed here is only a floor. Where the cover
# gives too few, the cluster that serves the most cells is split at its
# farthest bin.
set cluster_gates 0
set cluster_flops 0
foreach {master_name count} $spare_cluster {
  if {[string match SDFH* $master_name]} {
    incr cluster_flops $count
  } else {
    incr cluster_gates $count
  }
}
set min_gates [expr {max($spare_min_gates, int(ceil($logic_cells / 100.0)))}]
set cover_clusters [llength $centers]
while {[llength $centers] * $cluster_gates < $min_gates} {
  set load [lrepeat [llength $centers] 0]
  set far_of [lrepeat [llength $centers] {}]
  set far_distance_of [lrepeat [llength $centers] -1]
  foreach point $bins {
    lassign [nearest_center $point $centers] index distance
    lset load $index [expr {[lindex $load $index] + [lindex $point 2]}]
    if {$distance > [lindex $far_distance_of $index]} {
      lset far_distance_of $index $distance
      lset far_of $index [lrange $point 0 1]
    }
  }
  set busiest [lindex [lsort -integer -decreasing -indices $load] 0]
  set site [nearest_site [lindex $far_of $busiest] $site_bins $spare_bin]
  lappend centers [expr {$site eq {} ? [lindex $far_of $busiest] : $site}]
  set centers [settle_centers $centers $bins $spare_cover $site_bins $spare_bin]
}
set worst 0.0
foreach point $bins {
  set worst [expr {max($worst, [lindex [nearest_center $point $centers] 1])}]
}
puts [format "spares: %d clusters of %d gates and %d flops (%d by the cover), %d gates against at least %d,\
  farthest bin %.1f um from a site" [llength $centers] $cluster_gates $cluster_flops $cover_clusters \
  [expr {[llength $centers] * $cluster_gates}] $min_gates $worst]

# INSERTION
# Each cluster is laid out in rows of spare_row_width um around its site;
# the legalizer then finds free sites nearby. Every input but the flops'
# clock is tied low by the cluster's own tie cells, and no output is used.
set tie_master [$spare_db findMaster $spare_tie_master]
set clock_net [[$spare_block findBTerm $spare_clock_port] getNet]
set row_height [expr {[[$spare_db findMaster [lindex $spare_cluster 0]] getHeight] / double($spare_dbu)}]
set core [$spare_block getCoreArea]
set index 0
foreach center $centers {
  set cluster [format %02d $index]
  lassign $center center_x center_y
  set members {}
  foreach {master_name count} $spare_cluster {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members $master_name
    }
  }
  set width 0.0
  foreach master_name $members {
    set width [expr {$width + [[$spare_db findMaster $master_name] getWidth] / double($spare_dbu)}]
  }
  set rows [expr {int(ceil($width / $spare_row_width))}]
  set x0 [expr {$center_x - $spare_row_width / 2.0}]
  set y0 [expr {$center_y - $rows * $row_height / 2.0}]
  set x $x0
  set y $y0

  # The legalizer keeps every cell but a region's own out of it, so a
  # cluster whose site lies in a spine region joins that region's group.
  set site_key "[expr {int(floor($center_x / $spare_bin))}] [expr {int(floor($center_y / $spare_bin))}]"
  set group ""
  if {[dict exists $region_of $site_key]} {
    set group [lindex [[dict get $region_of $site_key] getGroups] 0]
  }
  set tie_inputs {}
  set held {}
  set number 0
  foreach master_name $members {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set name "spare_${cluster}_$number"
    set inst [odb::dbInst_create $spare_block $master $name]
    set cell_width [expr {[$master getWidth] / double($spare_dbu)}]
    if {$x + $cell_width > $x0 + $spare_row_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    set place_x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int(round($x * $spare_dbu))))}]
    set place_y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int(round($y * $spare_dbu))))}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
    }
    set x [expr {$x + $cell_width}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match SDFH* $master_name] && [$mterm getName] eq $spare_flop_clock_pin} {
        $iterm connect $clock_net
      } else {
        lappend tie_inputs $iterm
      }
    }
    if {![string match SDFH* $master_name]} {
      lappend held $inst
    }
    incr number
  }
  set ties [expr {int(ceil([llength $tie_inputs] / double($spare_tie_fanout)))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set name "spare_${cluster}_tie$tie"
    set inst [odb::dbInst_create $spare_block $tie_master $name]
    $inst setLocation [expr {int(round(($center_x + ($tie - $ties / 2.0) * 0.6) * $spare_dbu))}] \
      [expr {int(round(($y0 - $row_height) * $spare_dbu))}]
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
    }
    set net [odb::dbNet_create $spare_block "spare_${cluster}_low$tie"]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $tie_inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend held $inst
    $net setDoNotTouch 1
  }

  # A flop that the tree builder cannot touch stops it, so only the gates
  # and ties are held.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts [format "spares: cluster %s at %.1f %.1f, %d cells, %d ties%s" $cluster $center_x $center_y [llength $members] $ties \
    [expr {$group eq "" ? "" : ", in [$group getName]"}]]
  incr index
}

global_connect
