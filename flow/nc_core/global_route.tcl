# nc_core before global routing

# Route clocks on M4 and above
# The clusters' clock pins lie up to 150 um from the tree's root on M5, and M2 and M3 have over
# twice M5's resistance, which slowed the clock edge at the far pins.
set_routing_layers -clock M4-M7

# Routing resources
# With the top's tree of release 1.2 (run build14-1) the platform's 25% adjustment left 10 gcells
# over by one track in the middle channel, at 7.5% usage overall, and the router asked for 12%.
# The top takes 15% on every layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
