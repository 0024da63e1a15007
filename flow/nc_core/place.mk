# nc_core placement

# The cluster reset register is copied for the far clusters, and the top's own chains, one a
# clock, are stitched once global placement has put each flop near its
# logic. The clusters' chains pass through on scan_in[15:0] and scan_out[15:0].
export POST_GLOBAL_PLACE_TCL  = $(CORE_FLOW)/global_place.tcl
export SCAN_CHAINS            = 16:clk 17:reg_clk

# Buffers from repair have no supply connection until global_connect runs again.
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/global_connect.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
