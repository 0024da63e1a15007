# Clock tree, at both levels

# Tree hooks
# One script serves both hooks: it takes the memories off the tree before it is built and hangs
# them on their register branches afterwards.
export PRE_CTS_TCL           = $(COMMON_FLOW)/cts_hook.tcl
export POST_CTS_TCL          = $(COMMON_FLOW)/cts_hook.tcl
export TREE_DETACHED_MASTERS = fake*

# The flow unsets SDC_FILE after the tree, and the post-tree hook sources the constraints again.
export TREE_SDC_FILE := $(SDC_FILE)

# Repair waits for the post-tree hook, so that the port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# Tree buffers
# A BUFx12 tree is the lowest insertion delay seen on the kit at this size.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Clock gates on one level
# The cluster's 112 gates hang on the trunk's tree as plain sinks, and the balancing step then
# brings every group of registers to their mean arrival. With the gates' insertion delay counted,
# the builder spread the registers over 111 ps (run probe13-1) and the balancing step could bring
# that only to 61 ps, where plain sinks and the step reached 26.5 ps (run probe13-6). The top keeps
# the stock builder, since it balances its hardened blocks by their insertion delay.
CTS_ARGS_nc_cluster  = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export CTS_ARGS      = $(CTS_ARGS_$(DESIGN_NAME))
TREE_BALANCE_nc_cluster = 1
TREE_BALANCE_nc_core    = 0
export TREE_BALANCE  = $(TREE_BALANCE_$(DESIGN_NAME))

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um
export TREE_CLOCK_LAYER = M5

# Repair estimate and hold margin
# The cluster's repair estimates wires with parasitics fitted to the extraction of the routed
# release 1.0 cluster. Over the fast-corner hold endpoints within 40 ps of failing, the fitted
# estimate differs from extraction by at most 4.9 ps on scan links, 2.5 ps between registers and
# 0.4 ps at the banks, where the M5 clock and platform signal estimate differed by up to 15.1 ps.
# The top keeps its 1.0 estimate and margin, since its hold signs off there and flat timing reads a
# block's hold 4 to 6 ps worse than the block alone, which the cluster's 10 ps target covers.
TREE_REPAIR_CLOCK_RC_nc_cluster  = -resistance 0.0193 -capacitance 0.12
TREE_REPAIR_SIGNAL_RC_nc_cluster = -resistance 0.0323 -capacitance 0.09
export TREE_REPAIR_CLOCK_RC      = $(TREE_REPAIR_CLOCK_RC_$(DESIGN_NAME))
export TREE_REPAIR_SIGNAL_RC     = $(TREE_REPAIR_SIGNAL_RC_$(DESIGN_NAME))

# The cluster's margin is the 10 ps target plus the largest loss between this estimate and
# extraction. The 1.0 tree lost 4.9 ps, and the release 1.2 trial with a second gate level lost
# 9.21 ps on scan links. A 20 ps margin would buffer more than half of the 6,300 or so scan links
# inside a leaf, which hold by 15 to 54 ps (18 ps on the median), and pass the 7,000 buffer budget.
# The tree on one level is again a trunk with gated leaves, as in release 1.1, so the cluster
# keeps 1.1's 15 ps, and the count on its routed build gives the loss on this tree.
HOLD_MARGIN_nc_cluster   = 15
HOLD_MARGIN_nc_core      = 10
export HOLD_SLACK_MARGIN = $(HOLD_MARGIN_$(DESIGN_NAME))

# Scan chains by clock leaf
# The top's scan links took 819 of its 3,070 repair buffers in release 1.0 and held 87 of the
# endpoints under 10 ps of routed hold, the worst at 2.35 ps, so its segments and own chains are
# ordered by leaf as the cluster's are.
SCAN_LEAF_ORDER_nc_cluster = 1
SCAN_LEAF_ORDER_nc_core    = 1
export SCAN_LEAF_ORDER     = $(SCAN_LEAF_ORDER_$(DESIGN_NAME))
