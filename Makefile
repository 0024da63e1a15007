# viljandi-nc build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WORK_HOME := $(CURDIR)/build/flow
STAMPS    := build/flow/stamps
STAGE     := flow/common/stage.sh
PLACE_HOOKS := flow/common/global_place_hook.tcl flow/common/scan_stitch.tcl flow/common/global_connect.tcl
TREE_HOOKS  := flow/common/cts_hook.tcl flow/common/tree_balance.tcl flow/common/scan_leaf_order.tcl flow/common/hold_classes.tcl
GRT_HOOKS   := flow/common/grt_hook.tcl flow/common/hold_classes.tcl

# The kit's config.mk overwrites DONT_USE_CELLS, so it is set on ORFS's command line.
# DFFHQx4 is added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

include flow/nc_cluster/rtl.mk
include flow/nc_core/rtl.mk

# Held in a variable of its own, so that make -n lists the stages without running them
ORFS_MAKE := $(MAKE)
orfs = $(ORFS_MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
results = build/flow/results/asap7/$(1)/base

.PHONY: all cluster-synth cluster-floorplan cluster-gplace cluster-place cluster-cts cluster-grt cluster-route cluster-final cluster-report core-synth ci-flow check-floorplan

all: cluster-report check-floorplan core-synth

# nc_cluster stages
CLUSTER      := $(call results,nc_cluster)
CLUSTER_BASE := flow/nc_cluster/config.mk flow/nc_cluster/rtl.mk constraints/nc_cluster_func.sdc

cluster-synth:
	$(STAGE) "nc_cluster synth" $(STAMPS)/nc_cluster.synth $(CLUSTER)/1_synth.odb \
	  $(CLUSTER_RTL) $(CLUSTER_BASE) flow/nc_cluster/synth.mk \
	  -- $(call orfs,nc_cluster) do-yosys-canonicalize do-yosys do-1_synth

cluster-floorplan: cluster-synth
	$(STAGE) "nc_cluster floorplan" $(STAMPS)/nc_cluster.floorplan $(CLUSTER)/2_floorplan.odb \
	  $(STAMPS)/nc_cluster.synth $(CLUSTER_BASE) flow/nc_cluster/floorplan.mk \
	  $(sort $(wildcard flow/nc_cluster/*.tcl)) flow/common/scan_swap.tcl \
	  -- $(call orfs,nc_cluster) do-floorplan

cluster-gplace: cluster-floorplan
	$(STAGE) "nc_cluster global placement" $(STAMPS)/nc_cluster.gplace $(CLUSTER)/3_3_place_gp.odb \
	  $(STAMPS)/nc_cluster.floorplan $(CLUSTER_BASE) flow/nc_cluster/place.mk $(PLACE_HOOKS) \
	  -- $(call orfs,nc_cluster) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cluster-place: cluster-gplace
	$(STAGE) "nc_cluster placement" $(STAMPS)/nc_cluster.place $(CLUSTER)/3_place.odb \
	  $(STAMPS)/nc_cluster.gplace $(CLUSTER_BASE) flow/nc_cluster/place.mk $(PLACE_HOOKS) \
	  -- $(call orfs,nc_cluster) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cluster-cts: cluster-place
	$(STAGE) "nc_cluster clock tree" $(STAMPS)/nc_cluster.cts $(CLUSTER)/4_cts.odb \
	  $(STAMPS)/nc_cluster.place $(CLUSTER_BASE) flow/common/cts.mk $(TREE_HOOKS) \
	  -- $(call orfs,nc_cluster) do-4_1_cts do-4_cts

cluster-grt: cluster-cts
	$(STAGE) "nc_cluster global route" $(STAMPS)/nc_cluster.grt $(CLUSTER)/5_1_grt.odb \
	  $(STAMPS)/nc_cluster.cts $(CLUSTER_BASE) flow/nc_cluster/route.mk $(GRT_HOOKS) \
	  -- $(call orfs,nc_cluster) do-5_1_grt

cluster-route: cluster-grt
	$(STAGE) "nc_cluster detailed route" $(STAMPS)/nc_cluster.route $(CLUSTER)/5_route.odb \
	  $(STAMPS)/nc_cluster.grt $(CLUSTER_BASE) flow/nc_cluster/route.mk \
	  -- $(call orfs,nc_cluster) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

cluster-final: cluster-route
	$(STAGE) "nc_cluster finish" $(STAMPS)/nc_cluster.final $(CLUSTER)/6_final.odb \
	  $(STAMPS)/nc_cluster.route $(CLUSTER_BASE) \
	  -- $(call orfs,nc_cluster) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(STAGE) "nc_cluster setup ECO" $(STAMPS)/nc_cluster.setup_eco $(CLUSTER)/6_final.odb \
	  $(STAMPS)/nc_cluster.final flow/common/setup_vt.tcl \
	  -- sh -c "$(call setup_eco,nc_cluster)"
	$(STAGE) "nc_cluster GDS" $(STAMPS)/nc_cluster.gds $(CLUSTER)/6_final.gds \
	  $(STAMPS)/nc_cluster.setup_eco \
	  -- $(call orfs,nc_cluster) do-gds

# Setup ECO on the routed database
# The cluster's hold target in the ECO is its 10 ps sign-off target and 2 ps for the difference to
# sign-off's reading. The top's routed hold fell 15 ps under its repair's 10 ps margin in release
# 1.2's first build (-4.81 ps on one scan link, run signoff13-1), so its ECO aims at 5 ps.
VT_ECO_HOLD_TARGET_nc_cluster := 12
VT_ECO_HOLD_TARGET_nc_core    := 5
# The last few ps of setup are closed by swapping RVT cells on the failing paths to LVT, which keeps
# the routing, and the final report then extracts the database again. A swap that brings a path
# under 10 ps of hold goes back.
setup_eco = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/setup_vt.tcl RUN_LOG_NAME_STEM=6_setup_eco \
  VT_ECO_SETUP_MARGIN=5 VT_ECO_HOLD_MARGIN=10 VT_ECO_HOLD_TARGET=$(VT_ECO_HOLD_TARGET_$(1)) && $(call orfs,$(1)) do-6_report

# nc_core synthesis, with the clusters as black boxes
CORE      := $(call results,nc_core)
CORE_BASE := flow/nc_core/config.mk flow/nc_core/rtl.mk flow/nc_cluster/rtl.mk constraints/nc_core_func.sdc

core-synth:
	$(STAGE) "nc_core synth" $(STAMPS)/nc_core.synth $(CORE)/1_2_yosys.v \
	  $(CLUSTER_RTL) $(CORE_RTL) $(CORE_BASE) flow/nc_core/synth.mk flow/nc_core/canonicalize.tcl \
	  -- $(call orfs,nc_core) do-yosys-canonicalize do-yosys

# Layout pictures
picture = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/placement_picture.tcl RUN_LOG_NAME_STEM=$(2)_picture \
  CHECK_ODB=$(2).odb IMAGE=$(WORK_HOME)/$(1)_$(2).png IMAGE_RESOLUTION=0.4

# Continuous integration (tests/ci.mk)
# The cluster through global placement, then its constraints, banks, supplies, floorplan and scan
ci-flow: cluster-gplace
	$(call orfs,nc_cluster) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=3_3_ci_checks CHECK_ODB=3_3_place_gp.odb
	$(call orfs,nc_cluster) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_3_check_floorplan CHECK_ODB=3_3_place_gp.odb
	$(call picture,nc_cluster,3_3_place_gp)

# Cells, timing and a picture of the placed cluster
cluster-report: cluster-place
	$(call orfs,nc_cluster) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report CHECK_ODB=3_place.odb
	$(call picture,nc_cluster,3_place)

# Floorplan and scan targets on the placed cluster
check-floorplan: cluster-place
	$(call orfs,nc_cluster) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_place_check_floorplan CHECK_ODB=3_place.odb
include flow/nc_core/targets.mk
include flow/raise/raise.mk
include tests/ci.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/count.mk
include eco/source.mk
include flow/eco/eco.mk
