source flow/settings/top.tcl
source flow/settings/top_route.tcl
set corners $cts_corners
source flow/read_kit.tcl
set_thread_count $::env(THREADS)

read_lef $tile_dir/$tile_master.lef
foreach each $corners {
  read_liberty -corner $each $tile_dir/${tile_master}_[string tolower $each].lib
}
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells

set stage 5_4_sram_hold
set started [clock seconds]
set block [ord::get_db_block]
set report_dir $build_dir/reports
set extract_dir $build_dir/sram_hold
file mkdir $report_dir $extract_dir
lassign [split $route_signal_layers -] bottom_layer top_layer
set aim [expr {$eco_sram_hold_target + $eco_sram_hold_margin}]
set fill_cells {}
foreach vt $cell_flavours {
  foreach base $fill_cell_bases {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# SRAM INPUTS
set sram_pins [dict create]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      dict set sram_pins [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sram_pins] == 0} {
  error "sram hold: no SRAM input found"
}

# Slack in ps at every SRAM input. An input without a check cannot be
# judged, so it stops the stage.
proc sram_slacks {pins delay corner} {
  set slacks [dict create]
  set paths [find_timing_paths -path_delay $delay -to [dict values $pins] -corner $corner \
    -group_path_count [expr {2 * [dict size $pins]}] -endpoint_path_count 1]
  foreach path $paths {
    dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  set missing {}
  foreach name [dict keys $pins] {
    if {![dict exists $slacks $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "sram hold: [llength $missing] SRAM inputs have no $delay check at $corner: [lrange $missing 0 9]"
  }
  return $slacks
}

# Each reading is kept beside the round's SPEF, for a round that fails.
proc keep_reading {path hold setup} {
  set handle [open $path w]
  foreach name [lsort [dict keys $hold]] {
    puts $handle [format "%s %+.2f %+.1f" $name [dict get $hold $name] [dict get $setup $name]]
  }
  close $handle
}

proc under {slacks limit} {
  set names {}
  foreach {name slack} $slacks {
    if {$slack < $limit} {
      lappend names [list $name $slack]
    }
  }
  return [lmap each [lsort -real -index 1 $names] { lindex $each 0 }]
}

# PARASITICS
# Sign-off's extraction in a session of its own on the database as a DEF,
# one SPEF for both corners. The router's own extraction read hold at the
# SRAM inputs up to 10.5 ps high (runs/sram_hold.rst), so no figure of this
# stage comes from it. Only the last round's DEF and SPEF are kept.
proc signoff_parasitics {round} {
  global extract_dir corners
  set def $extract_dir/round_$round.def
  set spef $extract_dir/round_$round.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) flow/extract_spef.tcl >& $extract_dir/extract_$round.log} message]} {
    error "sram hold: extraction of round $round failed ($extract_dir/extract_$round.log): $message"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  if {$round > 0} {
    file delete $extract_dir/round_[expr {$round - 1}].def $extract_dir/round_[expr {$round - 1}].spef
  }
  return $def
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

source flow/layout_figures.tcl

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. Those nets' wires go too, and the route runs again.
proc route_touched {block report_dir name bottom_layer top_layer} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/${name}_$attempt.rpt \
          -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer}]} {
      return $attempt
    }
    set stopped $::errorInfo
    set nets {}
    foreach line [split $stopped \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s(),:]+} $line] {
        foreach inst_name [list $word [file dirname $word]] {
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL"} {
            continue
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              lappend nets [[$iterm getNet] getName]
            }
          }
        }
      }
    }
    if {$attempt >= 3 || [llength $nets] == 0} {
      error "sram hold: detailed route stopped: $stopped"
    }
    puts "sram hold: route $attempt stopped (DRT-1231), routing [llength $nets] more nets again"
    global_route -start_incremental
    destroy_wires $block [lsort -unique $nets]
    global_route -end_incremental
  }
}

# FIRST READING
# The constraints are read once sign-off's parasitics are in, since their
# port budgets count from the register whose clock arrives nearest the mean,
# as sign-off finds it. The SPEF is read again after them, for the port
# loads that they set.
set round 0
set def [signoff_parasitics $round]
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $extract_dir/round_0.spef
}
set hold_first [sram_slacks $sram_pins min FF]
set setup_first [sram_slacks $sram_pins max SS]
keep_reading $extract_dir/reading_0.txt $hold_first $setup_first
set before [measure_layout $corners $report_dir/${stage}_drc_in.rpt]
set hold $hold_first
set setup $setup_first
set short [under $hold $aim]
set rounds [list [list 0 [llength $short] 0]]
puts "sram hold: [dict size $sram_pins] SRAM inputs, [llength $short] under $aim ps at FF"

# ROUNDS
# Each round pads every input still under the aim with a chain of hold
# buffers placed at the pin, legalizes the new cells alone, routes the
# touched nets and reads the layout again as sign-off extracts it.
set padded [dict create]
set added 0
while {[llength $short] > 0 && $round < $sram_hold_rounds} {
  incr round

  # The chain's length comes from what the input lacks. Its estimated cost
  # at SS must leave the path the ECO setup margin.
  set plan {}
  set refused {}
  foreach name $short {
    set count [expr {int(ceil(($aim - [dict get $hold $name]) / $sram_hold_buffer_gain))}]
    set left [expr {[dict get $setup $name] - $count * $sram_hold_buffer_setup}]
    if {$left < $eco_setup_margin} {
      lappend refused [format "%s (hold %+.2f, setup %+.1f ps, %d buffers)" $name [dict get $hold $name] \
        [dict get $setup $name] $count]
    }
    lappend plan $name $count
  }
  if {[llength $refused] > 0} {
    error "sram hold: padding would take [llength $refused] inputs under $eco_setup_margin ps of setup at SS: [join $refused {, }]"
  }

  # REPAIR
  # The saved database holds no route guides, so global routing runs before
  # the incremental route opens.
  remove_fillers
  set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_layer_adjustment
  global_route
  global_route -start_incremental
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set new_cells {}
  set touched {}
  foreach {name count} $plan {
    set iterm [sta::sta_to_db_pin [dict get $sram_pins $name]]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend touched [[$iterm getNet] getName]
    set load [dict get $sram_pins $name]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $sram_hold_buffer -load_pins $load -location $location \
        -buffer_name sram_hold -net_name sram_hold_net]
      lappend new_cells [get_full_name $buffer]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
    dict incr padded $name $count
    incr added $count
  }

  # LEGALIZE
  # Every cell that was there is locked, so that only the new ones move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # TOUCHED NETS
  foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  destroy_wires $block $touched

  # ROUTE
  # Fill goes back in ahead of the router, as in the ECO stage.
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  set attempts [route_touched $block $report_dir ${stage}_route_$round $bottom_layer $top_layer]
  check_placement

  set def [signoff_parasitics $round]
  set hold [sram_slacks $sram_pins min FF]
  set setup [sram_slacks $sram_pins max SS]
  keep_reading $extract_dir/reading_$round.txt $hold $setup
  set short [under $hold $aim]
  lappend rounds [list $round [llength $short] [llength $new_cells] [llength $touched] $attempts]
  puts "sram hold: round $round added [llength $new_cells] buffers on [expr {[llength $plan] / 2}] inputs,\
    [llength $short] under $aim ps at FF"
}
set after [measure_layout $corners $report_dir/${stage}_drc.rpt]

# REPORTS
set parasitics none
source flow/report_stage.tcl

set lines [list "SRAM input hold of $design on $build_dir/5_3_eco.odb, on sign-off's extraction" \
  "aim $aim ps at FF (target $eco_sram_hold_target, margin $eco_sram_hold_margin), setup margin $eco_setup_margin ps at SS" \
  "SRAM inputs [dict size $sram_pins], hold buffers added $added ($sram_hold_buffer), rounds $round of $sram_hold_rounds" \
  "" [format "%-6s %8s %8s %8s %8s" round under buffers nets routes]]
foreach each $rounds {
  lassign $each number count cells nets attempts
  lappend lines [format "%-6s %8d %8s %8s %8s" $number $count [expr {$number ? $cells : "-"}] \
    [expr {$number ? $nets : "-"}] [expr {$number ? $attempts : "-"}]]
}
lappend lines "" [format "%-60s %8s %8s %8s %8s %7s" "padded input" "hold FF" "after" "setup SS" "after" buffers]
foreach {name count} $padded {
  lappend lines [format "%-60s %+8.2f %+8.2f %+8.1f %+8.1f %7d" $name [dict get $hold_first $name] \
    [dict get $hold $name] [dict get $setup_first $name] [dict get $setup $name] $count]
}
lappend lines "" [format "%-28s %8s %8s" check before after]
foreach corner $corners {
  foreach kind {setup hold} {
    lappend lines [format "%-28s %+8.1f %+8.1f" "$kind slack $corner (ps)" \
      [dict get $before ${kind}_$corner] [dict get $after ${kind}_$corner]]
  }
}
foreach kind {slew capacitance fanout drc} {
  set label [dict get {slew "slew violations" capacitance "capacitance violations" \
    fanout "fanout violations" drc "router DRC markers"} $kind]
  lappend lines [format "%-28s %8d %8d" $label [dict get $before $kind] [dict get $after $kind]]
}
set worst_pin [lindex [lsort -stride 2 -index 1 -real $hold] 1]
lappend lines "" [format "worst SRAM input hold at FF %+.2f ps, first %+.2f ps" $worst_pin \
  [lindex [lsort -stride 2 -index 1 -real $hold_first] 1]] \
  "time [expr {[clock seconds] - $started}] s"
set handle [open $report_dir/${stage}_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# VERDICT
# Every SRAM input must reach the aim within the rounds and every padded
# path keep the setup margin. The whole layout must gain no negative slack,
# limit violation or router marker. Rerouting moves the coupling of nets
# beside the new wires, so its worst slack under the floor may drift by
# sram_hold_drift before that counts as a loss.
set misses {}
foreach name $short {
  lappend misses [format "%s hold %+.2f ps" $name [dict get $hold $name]]
}
foreach name [dict keys $padded] {
  if {[dict get $setup $name] < $eco_setup_margin} {
    lappend misses [format "%s setup %+.1f ps at SS" $name [dict get $setup $name]]
  }
}
foreach corner $corners {
  foreach {kind floor} [list setup $eco_setup_margin hold $aim] {
    set was [dict get $before ${kind}_$corner]
    set is [dict get $after ${kind}_$corner]
    if {($is < 0 && $was >= 0) || ($is < $floor && $is < $was - $sram_hold_drift)} {
      lappend misses [format "%s slack %s %+.1f -> %+.1f ps" $kind $corner $was $is]
    }
  }
}
foreach kind {slew capacitance fanout drc} {
  if {[dict get $after $kind] > [dict get $before $kind]} {
    lappend misses "$kind [dict get $before $kind] -> [dict get $after $kind]"
  }
}
if {[llength $misses] > 0} {
  puts "sram hold: FAIL after $round rounds"
  foreach miss $misses {
    puts "sram hold: miss $miss"
  }
  error "sram hold: [llength $misses] misses after $round rounds, the first [lindex $misses 0]"
}

# SAVE
# The per-input report names the DEF that its figures were extracted from,
# which must be the one saved here, so that sign-off's run can be matched.
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
set saved [sha256 $build_dir/$stage.def]
if {$saved ne [sha256 $def]} {
  error "sram hold: $build_dir/$stage.def differs from the extracted $def"
}
set handle [open $report_dir/$stage.txt w]
puts $handle "# hold slack at FF of every SRAM input, ps, from sign-off's extraction of the saved layout"
puts $handle "# def_sha256 $saved"
puts $handle "# aim $aim rounds $round buffers $added"
foreach name [lsort [dict keys $hold]] {
  puts $handle [format "%s %+.2f" $name [dict get $hold $name]]
}
close $handle
