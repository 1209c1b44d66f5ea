# SLVT BY SLACK
# Cells on the paths that miss MARGIN take their SLVT twin, the worst
# endpoints first and BATCH of them a round, while the level's SLVT share
# stays under SHARE_LIMIT. Repair itself keeps every cell's threshold
# voltage, since free swaps took the tile to 48% SLVT (run tile-1300-1).

proc slvt_share {} {
  set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
  set slvt 0
  foreach cell $cells {
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
      incr slvt
    }
  }
  return [list $slvt [llength $cells]]
}

proc swap_to_slvt_by_slack {margin share_limit batch max_rounds} {
  set block [ord::get_db_block]
  lassign [slvt_share] slvt total
  set allowed [expr {int(floor($share_limit * $total)) - $slvt}]
  set swapped 0
  for {set round 0} {$round < $max_rounds && $allowed > 0} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $batch -endpoint_path_count 1 -slack_max $margin]
    set round_swaps 0
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_clock] || [get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_L $master] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} {
          continue
        }
        set twin [string range $master 0 end-1]SL
        if {[llength [get_lib_cells -quiet */$twin]] == 0} {
          continue
        }
        replace_cell $cell $twin
        incr round_swaps
        incr allowed -1
        if {$allowed <= 0} {
          break
        }
      }
      if {$allowed <= 0} {
        break
      }
    }
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  lassign [slvt_share] slvt total
  puts [format "slvt by slack: %d cells swapped, %d of %d cells SLVT (%.1f%%), limit %.1f%%" \
    $swapped $slvt $total [expr {100.0 * $slvt / $total}] [expr {100.0 * $share_limit}]]
  return $swapped
}
