# Long nets kept to the upper layers by estimates, repair and the router.
set_net_routing -layers $long_net_layers [get_nets $long_nets]
