# nc_core before global routing

# Route clocks on M4 and above
# The clusters' clock pins lie up to 150 um from the tree's root on M5, and M2 and M3 have over
# twice M5's resistance, which slowed the clock edge at the far pins.
set_routing_layers -clock M4-M7
