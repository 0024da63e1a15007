# nc_core routing and finish

export SKIP_INCREMENTAL_REPAIR      = 0
export PRE_GLOBAL_ROUTE_TCL         = $(CORE_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The clusters' layouts join the top's GDS
export ADDITIONAL_GDS += $(CLUSTER_ABSTRACT)/6_final.gds

# The platform gives M8 and M9 no resistance, which stops the final drop analysis
export PRE_FINAL_REPORT_TCL = $(CORE_FLOW)/layer_rc.tcl
