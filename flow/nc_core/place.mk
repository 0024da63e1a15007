# nc_core placement

# Buffers from repair have no supply connection until global_connect runs again.
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW)/global_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/global_connect.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
