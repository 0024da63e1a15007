# nc_core flow settings

export DESIGN_NAME     = nc_core
export DESIGN_NICKNAME = nc_core
export PLATFORM        = asap7

CORE_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CORE_FLOW)/../..)
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

# Sources
# The cluster's sources give its ports. It is a black box here and joins as a hardened block.
include $(PROJECT_ROOT)/flow/nc_cluster/rtl.mk
include $(CORE_FLOW)/rtl.mk
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(CLUSTER_RTL) $(CORE_RTL))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/nc_core_func.sdc
export SCAN_CONTROLS_FREE = 1

# Libraries
# The cluster's bank views are read too, since the front end checks every module of the sources.
export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
MEMORY_LIBS            = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeregfile_64x64.lib fakeram7_64x28.lib \
                           fakeram_256x64.lib fakeregfile_128x64.lib)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Stages
include $(CORE_FLOW)/synth.mk
include $(CORE_FLOW)/floorplan.mk
include $(CORE_FLOW)/place.mk
include $(COMMON_FLOW)/cts.mk
include $(CORE_FLOW)/cts.mk
include $(CORE_FLOW)/route.mk
