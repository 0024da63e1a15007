# nc_core placement

# The cluster reset register is copied for the far clusters, and the top's chains are stitched
# once global placement has put each flop near its logic. Each of scan_in[15:0] runs through a
# segment of the top's clk flops into its cluster chain, chain 16 takes the rest of them and chain
# 17 the reg_clk flops.
export POST_GLOBAL_PLACE_TCL  = $(CORE_FLOW)/global_place.tcl
export SCAN_CHAINS            = 16:clk 17:reg_clk

# Buffers from repair have no supply connection until global_connect runs again.
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/global_connect.tcl
export PRE_RESIZE_TCL         = $(CORE_FLOW)/resize.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
