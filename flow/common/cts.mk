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

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um
export TREE_CLOCK_LAYER = M5

# Hold margin in ps
# A block's hold reads 4 to 6 ps worse inside the top than alone, and the cluster lost 10 ps from
# global route to sign-off in its first routed run, so the cluster repairs to a wider margin.
HOLD_MARGIN_nc_cluster   = 25
HOLD_MARGIN_nc_core      = 10
export HOLD_SLACK_MARGIN = $(HOLD_MARGIN_$(DESIGN_NAME))
