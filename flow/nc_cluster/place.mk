# nc_cluster placement

# The chains are stitched once global placement has put each flop near its logic.
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW)/global_place_hook.tcl
export SCAN_CHAINS            = 0:clk 1:clk 2:clk 3:clk

# Buffers from repair have no supply connection until global_connect runs again.
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/global_connect.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
