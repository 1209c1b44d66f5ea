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

# A scan output is free when nothing drives it, or a tie cell does, perhaps
# through the buffers that synthesis put on the port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tied_off {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] == 1 || [llength [$net getITerms]] == 0}]
  }
  set inst [$driver getInst]
  if {[string match "TIE*" [[$inst getMaster] getName]]} {
    return 1
  }
  if {[is_repeater $inst]} {
    set input [signal_input $inst]
    return [expr {$input ne "NULL" && [tied_off [$input getNet]]}]
  }
  return 0
}

# Takes out the tie cell and buffers that drove a port, once nothing else
# reads them.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_repeater $inst]} {
        set input [signal_input $inst]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      } elseif {![string match "TIE*" [[$inst getMaster] getName]]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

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
  } elseif {[tied_off $net]} {
    lappend chain_outputs [list $bit $bterm]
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
  remove_dead_driver $tied_net
  set longest [expr {max($longest, [llength $order])}]
  puts "scan chain $chain: [llength $order] flops, [$input_bterm getName] to [$output_bterm getName]"
}
puts "scan stitch: $total flops on $scan_chains chains, longest $longest"
