# Database checks of a level's last stage: legal placement and macros,
# supplies on every cell, and (once routed) no signal net without wires.
# Writes GATE lines that scripts/flow_gate.py reads.

set database $::env(GATE_DATABASE)
set routed $::env(GATE_ROUTED)
set lef_files $::env(GATE_LEFS)

foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# PLACEMENT AND MACROS
if {[catch {check_placement} message]} {
  puts "GATE placement fail $message"
} else {
  puts "GATE placement pass"
}

set die [$block getDieArea]
set outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
    puts "GATE macro_outside [$inst getName]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "GATE macro_unfixed [$inst getName] [$inst getPlacementStatus]"
  }
}
puts "GATE macros_outside $outside"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "GATE supply_pin [$inst getName]/[$mterm getName]"
      }
    }
  }
}
puts "GATE supply_unconnected $unconnected"

# ROUTING
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        puts "GATE unrouted_net [$net getName]"
      }
    }
  }
  puts "GATE unrouted $unrouted"
}
puts "GATE done"
