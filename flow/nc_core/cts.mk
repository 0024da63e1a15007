# nc_core clock tree

# Register groups
# Groups of 20 registers within 40 um keep every leaf's slew inside the limit at the typical
# corner; the stock choice of 30 and 50 left three ingress registers at 67 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
