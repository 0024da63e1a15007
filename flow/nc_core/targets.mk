# nc_cluster abstract and nc_core layout stages

.PHONY: cluster-abstract core-floorplan core-gplace core-place core-report

# nc_cluster abstract
# Each corner's timing view is written in a session that loads that corner alone. The cluster flow
# has no typical corner of its own, so its libraries are named here.
cluster_view = $(call orfs,nc_cluster) run RUN_SCRIPT=$(CURDIR)/flow/nc_core/cluster_abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(1) ABSTRACT_ODB=3_place.odb CORNERS=$(1) $(2)
CLUSTER_VIEW_INPUTS = $(STAMPS)/nc_cluster.place $(CLUSTER_BASE) flow/nc_core/cluster_abstract.tcl

cluster-abstract: cluster-place
	$(STAGE) "nc_cluster abstract, slow" $(STAMPS)/nc_cluster.abstract_slow $(CLUSTER)/nc_cluster_slow.lib \
	  $(CLUSTER_VIEW_INPUTS) -- $(call cluster_view,slow)
	$(STAGE) "nc_cluster abstract, typical" $(STAMPS)/nc_cluster.abstract_typical $(CLUSTER)/nc_cluster_typical.lib \
	  $(CLUSTER_VIEW_INPUTS) -- $(call cluster_view,typical,TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_LIBS)')
	$(STAGE) "nc_cluster abstract, fast" $(STAMPS)/nc_cluster.abstract_fast $(CLUSTER)/nc_cluster_fast.lib \
	  $(CLUSTER_VIEW_INPUTS) -- $(call cluster_view,fast)

# nc_core stages, with the clusters as hardened blocks
CORE_LAYOUT = flow/nc_core/floorplan.mk flow/nc_core/pin_plan.tcl flow/nc_core/pins.tcl \
  flow/nc_core/macros.tcl flow/nc_core/pdn.tcl flow/nc_core/scan.tcl flow/common/scan_swap.tcl

core-floorplan: core-synth cluster-abstract
	$(STAGE) "nc_core floorplan" $(STAMPS)/nc_core.floorplan $(CORE)/2_floorplan.odb \
	  $(STAMPS)/nc_core.synth $(STAMPS)/nc_cluster.abstract_slow $(STAMPS)/nc_cluster.abstract_fast \
	  $(CLUSTER)/nc_cluster.lef $(CORE_BASE) $(CORE_LAYOUT) \
	  -- $(call orfs,nc_core) do-1_synth do-floorplan

core-gplace: core-floorplan
	$(STAGE) "nc_core global placement" $(STAMPS)/nc_core.gplace $(CORE)/3_3_place_gp.odb \
	  $(STAMPS)/nc_core.floorplan $(CORE_BASE) flow/nc_core/place.mk flow/common/global_connect.tcl \
	  -- $(call orfs,nc_core) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

core-place: core-gplace
	$(STAGE) "nc_core placement" $(STAMPS)/nc_core.place $(CORE)/3_place.odb \
	  $(STAMPS)/nc_core.gplace $(CORE_BASE) flow/nc_core/place.mk flow/common/global_connect.tcl \
	  -- $(call orfs,nc_core) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Cells, timing, supplies and a picture of the placed top
core-report: core-place
	$(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report CHECK_ODB=3_place.odb
	$(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/flow/nc_core/supply_check.tcl \
	  RUN_LOG_NAME_STEM=3_place_supply_check CHECK_ODB=3_place.odb
	$(call picture,nc_core,3_place)
