# The clock trunk's nets kept to the upper layers by the router.
set trunk_net_objects [get_nets -quiet $trunk_net_names]
if {[llength $trunk_net_objects] != [llength $trunk_net_names] || [llength $trunk_net_names] == 0} {
  error "trunk layers: [llength $trunk_net_objects] of [llength $trunk_net_names] trunk nets found"
}
set_net_routing -layers $trunk_layers $trunk_net_objects
puts "trunk layers: [llength $trunk_net_objects] nets on $trunk_layers"
