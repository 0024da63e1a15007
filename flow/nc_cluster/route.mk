# nc_cluster routing and finish

# Repair after global route sees both corners with the hold margin of the tree step.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(COMMON_FLOW)/grt_hook.tcl

# Antennas
# Nets that leave the cluster end on the top's pins, which carry no antenna area in the abstract,
# so the cluster's own repair has to settle every net it can see.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
