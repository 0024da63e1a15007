# nc_core clock tree

# Register groups
# Groups of 20 registers within 40 um keep every leaf's slew inside the limit at the typical
# corner; the stock choice of 30 and 50 left three ingress registers at 67 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Scan chains by clock leaf
# The top's scan links took 819 of its 3,070 repair buffers in release 1.0 and held 87 of the
# endpoints under 10 ps of routed hold, the worst at 2.35 ps, so its segments and own chains are
# ordered by leaf as the cluster's are.
SCAN_LEAF_ORDER_nc_core = 1
