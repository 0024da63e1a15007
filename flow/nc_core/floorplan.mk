# nc_core floorplan, macros and power grid

# Cluster abstract
# The placed cluster's LEF and timing views join after synthesis, which keeps the cluster a
# black box there. Each corner's view comes from a session of its own.
CLUSTER_ABSTRACT        = $(WORK_HOME)/results/$(PLATFORM)/nc_cluster/base
CLUSTER_LEF             = $(CLUSTER_ABSTRACT)/nc_cluster.lef
export ADDITIONAL_LEFS += $(CLUSTER_LEF)
export SLOW_LIB_FILES  += $(CLUSTER_ABSTRACT)/nc_cluster_slow.lib
export FAST_LIB_FILES  += $(CLUSTER_ABSTRACT)/nc_cluster_fast.lib

# Outline
# The clusters stand in one row on top of the strip, against the core's north edge. Their pitch is
# the cluster's width and a 10 um channel, rounded up to the M5 pitch so that every copy's pins lie
# on the top's M5 tracks, and the core's width is rounded up to whole sites. The strip is 19 steps
# of 2.16 um (rows and M4 pitch) and holds the top's logic and memories. Below it a 2.16 um margin
# keeps the lowest rails and their vias inside the die. The margin of 0.432 um (sites and M5
# pitch) on the other sides keeps the supply straps off the die's edge, where pdngen would turn
# each of them into a pin.
CLUSTER_CHANNEL = 10
STRIP_HEIGHT    = 41.04
SOUTH_MARGIN    = 2.16
EDGE_MARGIN     = 0.432
OUTLINE        := $(shell awk '/^ *SIZE / { \
  pitch = 0.048 * int(($$2 + $(CLUSTER_CHANNEL)) / 0.048 + 0.999999); \
  width = 0.054 * int((3 * pitch + $$2) / 0.054 + 0.999999); \
  north = $(SOUTH_MARGIN) + $(STRIP_HEIGHT) + $$4; \
  printf "%.3f %.3f %.3f %.3f", width + $(EDGE_MARGIN), north, width + 2 * $(EDGE_MARGIN), \
    north + $(EDGE_MARGIN); exit }' $(CLUSTER_LEF) 2>/dev/null)
export DIE_AREA           = 0 0 $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export CORE_AREA          = $(EDGE_MARGIN) $(SOUTH_MARGIN) $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export FOOTPRINT_TCL      = $(CORE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW)/scan.tcl
export CORE_SDC_FILE      = $(SDC_FILE)

# Macros and keep-outs
# Beside a macro 5.4 um, more than half a channel, leaves no rows between the clusters, so the
# top's cells all go to the strip. Above and below a macro 2.16 um keeps rows clear of the
# clusters' pins.
export MACRO_PLACEMENT_TCL = $(CORE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 5.4
export MACRO_ROWS_HALO_Y   = 2.16

# Power grid
export PDN_TCL = $(CORE_FLOW)/pdn.tcl
