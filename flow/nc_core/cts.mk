# nc_core clock tree

# Register groups
# Groups of 20 registers within 40 um keep every leaf's slew inside the limit at the typical
# corner; the stock choice of 30 and 50 left three ingress registers at 67 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Top tree steps
# The top's own hook regroups the register leaves after the tree, sets the register trunk to the
# clusters' registers and delays early leaves, ahead of the common hook's steps. The common
# balancing step stays off here: it would also move the register clock's registers to the main
# clock's mean, and raising split leaves onto upper nets lengthened them (run probetop2-1).
export COMMON_FLOW_DIR    = $(COMMON_FLOW)
export POST_CTS_TCL       = $(CORE_FLOW)/tree_hook.tcl
export TREE_LEAF_DIAMETER = 40
export TREE_LEAF_REACH    = 20
