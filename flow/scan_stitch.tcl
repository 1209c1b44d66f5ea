# SCAN CHAINS
# Chains are cut from the placed flops by location. With the scan pins on the
# south edge each chain owns a vertical strip, climbs its western half and
# comes back down its eastern half. With the pins on the west edge each chain
# owns a horizontal band, runs east along its lower half and back west.
set block [ord::get_db_block]

proc scan_flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free scan ports: inputs that drive nothing yet, outputs that a tie cell or
# nothing drives
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$kind eq "in"} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_inputs [list $bit $bterm]
    }
  } else {
    set tied 1
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
          set tied 0
        }
      }
    }
    if {$tied} {
      lappend chain_outputs [list $bit $bterm]
    }
  }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
set chain_outputs [lsort -integer -index 0 $chain_outputs]
if {[llength $chain_inputs] != $scan_chains || [llength $chain_outputs] != $scan_chains} {
  error "found [llength $chain_inputs] free scan inputs and [llength $chain_outputs] tied scan outputs, expected $scan_chains each"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is already on a chain"
    }
    lappend flops [concat [list $inst] [scan_flop_center $inst]]
  }
}
if {$scan_pin_edge eq "south"} {
  set across 1
  set along 2
} elseif {$scan_pin_edge eq "west"} {
  set across 2
  set along 1
} else {
  error "scan pins on edge $scan_pin_edge are not handled"
}
set flops [lsort -integer -index $across $flops]
set total [llength $flops]

set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set group [lrange $flops $first $last]
  set half [expr {[llength $group] / 2}]
  set outward [lsort -integer -increasing -index $along [lrange $group 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $along [lrange $group $half end]]
  set order [concat $outward $back]

  set input_bterm [lindex $chain_inputs $chain 1]
  set net [$input_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input_bterm getName]]
    $input_bterm connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Hand the output port from its tie cell to the last flop of the chain.
  set output_bterm [lindex $chain_outputs $chain 1]
  set tied_net [$output_bterm getNet]
  if {$tied_net ne "NULL"} {
    $output_bterm disconnect
  }
  $output_bterm connect $net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    foreach iterm [$tied_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isInputSignal] && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied_net
  }
  set longest [expr {max($longest, [llength $order])}]
  puts "scan chain $chain: [llength $order] flops, [$input_bterm getName] to [$output_bterm getName]"
}
puts "scan stitch: $total flops on $scan_chains chains, longest $longest"
