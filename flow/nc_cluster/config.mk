# nc_cluster flow settings

export DESIGN_NAME     = nc_cluster
export DESIGN_NICKNAME = nc_cluster
export PLATFORM        = asap7

CLUSTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CLUSTER_FLOW)/../..)
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

# Sources
include $(CLUSTER_FLOW)/rtl.mk
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(CLUSTER_RTL))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/nc_cluster_func.sdc
export SCAN_CONTROLS_FREE = 1

# Libraries
# LVT first gives the flops and clock buffers. SLVT is left out of the base flow, which leaves the
# whole of its cap to the clock raise.
export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
BANK_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(BANK_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Stages
include $(CLUSTER_FLOW)/synth.mk
include $(CLUSTER_FLOW)/floorplan.mk
include $(CLUSTER_FLOW)/place.mk
include $(COMMON_FLOW)/cts.mk
include $(CLUSTER_FLOW)/route.mk
