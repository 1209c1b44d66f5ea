# The nets of a metal-only change routed on its own layers only.
set eco_net_objects {}
foreach name $eco_nets {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $net] == 1} {
    lappend eco_net_objects $net
  }
}
if {[llength $eco_net_objects] != [llength $eco_nets]} {
  error "eco layers: [expr {[llength $eco_nets] - [llength $eco_net_objects]}] of [llength $eco_nets] nets not found"
}
set_net_routing -layers $eco_route_layers $eco_net_objects
puts "eco layers: [llength $eco_net_objects] nets on $eco_route_layers"
