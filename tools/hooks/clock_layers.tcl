# ============================================================================
# clock_layers.tcl
# Clock nets held to their routing layers
# ============================================================================

# set_net_routing is the router's own command: the routing layers of clocks
# alone leave most clock wire on M2 to M4.
set_net_routing -layers [join $clock_layers -] [get_nets $clock_nets]
