# SPARE CELLS
# Clusters of spare gates and flops for metal-only changes, placed where the
# level's logic stands. Sourced after global placement, before repair.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

# Cell centres of the placed logic, in bins of spare_bin um.
set bin_weight [dict create]
set logic_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu) / $spare_bin)}]
  set y [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu) / $spare_bin)}]
  dict incr bin_weight "$x $y"
  incr logic_cells
}
set bins {}
dict for {key weight} $bin_weight {
  lassign $key x y
  lappend bins [list [expr {($x + 0.5) * $spare_bin}] [expr {($y + 0.5) * $spare_bin}] $weight]
}
puts "spares: $logic_cells placed cells in [llength $bins] bins of $spare_bin um"

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# Each centre moves to the weighted centroid of the bins nearest to it, but
# only where every one of those bins stays within the cover radius.
proc settle_centers {centers bins cover} {
  for {set round 0} {$round < 8} {incr round} {
    set members [lrepeat [llength $centers] {}]
    foreach bin $bins {
      set index [lindex [nearest_center $bin $centers] 0]
      lset members $index [concat [lindex $members $index] [list $bin]]
    }
    set moved 0
    set index 0
    foreach center $centers group $members {
      set sum_x 0.0
      set sum_y 0.0
      set sum_w 0
      foreach bin $group {
        lassign $bin x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr sum_w $weight
      }
      if {$sum_w > 0} {
        set centroid [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
        set inside 1
        foreach bin $group {
          if {[manhattan $bin $centroid] > $cover} {
            set inside 0
            break
          }
        }
        if {$inside && [manhattan $centroid $center] > 0.5} {
          lset centers $index $centroid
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
# cover radius of a centre. The reach of the rule is larger than the cover by
# what legalization may move a cluster.
set heaviest [lindex [lsort -integer -decreasing -index 2 $bins] 0]
set centers [list [lrange $heaviest 0 1]]
while 1 {
  set far ""
  set far_distance -1
  foreach bin $bins {
    set distance [lindex [nearest_center $bin $centers] 1]
    if {$distance > $far_distance} {
      set far $bin
      set far_distance $distance
    }
  }
  if {$far_distance <= $spare_cover} {
    break
  }
  lappend centers [lrange $far 0 1]
}
set centers [settle_centers $centers $bins $spare_cover]

# Enough clusters for the planned count of spare gates: the cluster that
# serves the most cells is split at its farthest bin.
set cluster_gates 0
set cluster_flops 0
foreach {master_name count} $spare_cluster {
  if {[string match SDFH* $master_name]} {
    incr cluster_flops $count
  } else {
    incr cluster_gates $count
  }
}
while {[llength $centers] * $cluster_gates < $spare_min_gates} {
  set load [lrepeat [llength $centers] 0]
  set far_of [lrepeat [llength $centers] {}]
  set far_distance_of [lrepeat [llength $centers] -1]
  foreach bin $bins {
    lassign [nearest_center $bin $centers] index distance
    lset load $index [expr {[lindex $load $index] + [lindex $bin 2]}]
    if {$distance > [lindex $far_distance_of $index]} {
      lset far_distance_of $index $distance
      lset far_of $index [lrange $bin 0 1]
    }
  }
  set busiest [lindex [lsort -integer -decreasing -indices $load] 0]
  lappend centers [lindex $far_of $busiest]
  set centers [settle_centers $centers $bins $spare_cover]
}
puts "spares: [llength $centers] clusters of $cluster_gates gates and $cluster_flops flops"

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
  puts [format "spares: cluster %s at %.1f %.1f, %d cells, %d ties" $cluster $center_x $center_y [llength $members] $ties]
  incr index
}

global_connect
