# BASE LAYERS
# A metal-only change keeps every instance's master, place and orientation.

proc base_layers_record {block} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Returns the instance count and a line for each instance added or changed.
proc base_layers_compare {block placed} {
  set differ {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    incr count
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name]} {
      lappend differ "$name added"
    } elseif {[dict get $placed $name] ne $now} {
      lappend differ "$name [dict get $placed $name] -> $now"
    }
  }
  if {$count != [dict size $placed]} {
    lappend differ "[dict size $placed] instances before, $count after"
  }
  return [list $count $differ]
}

proc base_layers_refuse {differ} {
  if {[llength $differ] > 0} {
    error "metal eco: [llength $differ] instances changed, such as [lindex $differ 0]"
  }
}
