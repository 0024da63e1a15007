# nc_cluster clock tree

CLUSTER_CTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Tree hooks
# One script serves both hooks: it takes the banks off the tree before it is built and hangs them on
# their lanes' register branches afterwards.
export PRE_CTS_TCL  = $(CLUSTER_CTS)/cts.tcl
export POST_CTS_TCL = $(CLUSTER_CTS)/cts.tcl

# The flow unsets SDC_FILE after the tree, and the post-tree hook sources the constraints again.
export CLUSTER_SDC_FILE := $(SDC_FILE)

# Repair waits for the post-tree hook, so that the port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# Tree buffers
# A BUFx12 tree is the lowest insertion delay seen on the kit at this size.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um
export CLUSTER_CLOCK_LAYER = M5

# Hold margin in ps
# A block's hold reads 4 to 6 ps worse inside the top than alone.
export HOLD_SLACK_MARGIN = 10
