# The clock trunk's nets kept to the upper layers by the router.
set_net_routing -layers $trunk_layers [get_nets $trunk_net_names]
