# nc_cluster abstract and nc_core layout stages

.PHONY: cluster-abstract core-floorplan core-gplace core-check-floorplan core-place core-cts core-grt core-route core-final core-report

# nc_cluster abstract, from the routed cluster
# Each corner's timing view is written in a session that loads that corner alone. The cluster flow
# has no typical corner of its own, so its libraries are named here.
cluster_view = $(call orfs,nc_cluster) run RUN_SCRIPT=$(CURDIR)/flow/nc_core/cluster_abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(1) CORNERS=$(1) $(2)
CLUSTER_VIEW_INPUTS = $(STAMPS)/nc_cluster.setup_eco $(CLUSTER_BASE) flow/nc_core/cluster_abstract.tcl

cluster-abstract: cluster-final
	$(STAGE) "nc_cluster abstract, slow" $(STAMPS)/nc_cluster.abstract_slow $(CLUSTER)/nc_cluster_slow.lib \
	  $(CLUSTER_VIEW_INPUTS) -- $(call cluster_view,slow)
	$(STAGE) "nc_cluster abstract, typical" $(STAMPS)/nc_cluster.abstract_typical $(CLUSTER)/nc_cluster_typical.lib \
	  $(CLUSTER_VIEW_INPUTS) -- $(call cluster_view,typical,TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_LIBS)')
	$(STAGE) "nc_cluster abstract, fast" $(STAMPS)/nc_cluster.abstract_fast $(CLUSTER)/nc_cluster_fast.lib \
	  $(CLUSTER_VIEW_INPUTS) -- $(call cluster_view,fast)

# Routing ECO on the routed top, one session a step (flow/nc_core/route_eco.tcl)
route_eco = $(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/flow/nc_core/route_eco.tcl \
  RUN_LOG_NAME_STEM=6_route_eco_$(1) ROUTE_ECO_STEP=$(1) ROUTE_ECO_HALO=0.064 ROUTE_ECO_REACH=1 \
  ROUTE_ECO_END_ITER=1 $(2)

# nc_core stages, with the clusters as hardened blocks
CORE_LAYOUT = flow/nc_core/floorplan.mk flow/nc_core/pin_plan.tcl flow/nc_core/pins.tcl \
  flow/nc_core/macros.tcl flow/nc_core/pdn.tcl flow/nc_core/scan.tcl flow/common/scan_swap.tcl

core-floorplan: core-synth cluster-abstract
	$(STAGE) "nc_core floorplan" $(STAMPS)/nc_core.floorplan $(CORE)/2_floorplan.odb \
	  $(STAMPS)/nc_core.synth $(STAMPS)/nc_cluster.abstract_slow $(STAMPS)/nc_cluster.abstract_fast \
	  $(CLUSTER)/nc_cluster.lef $(CORE_BASE) $(CORE_LAYOUT) \
	  -- $(call orfs,nc_core) do-1_synth do-floorplan

# The top's segments ahead of the cluster chains are sized from the cluster's netlist.
CORE_PLACE_HOOKS = flow/nc_core/global_place.tcl flow/nc_core/reset_clone.tcl flow/nc_core/scan_balance.tcl \
  flow/common/scan_stitch.tcl flow/common/global_connect.tcl $(CLUSTER)/6_final.v

core-gplace: core-floorplan
	$(STAGE) "nc_core global placement" $(STAMPS)/nc_core.gplace $(CORE)/3_3_place_gp.odb \
	  $(STAMPS)/nc_core.floorplan $(CORE_BASE) flow/nc_core/place.mk $(CORE_PLACE_HOOKS) \
	  -- $(call orfs,nc_core) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

core-place: core-gplace
	$(STAGE) "nc_core placement" $(STAMPS)/nc_core.place $(CORE)/3_place.odb \
	  $(STAMPS)/nc_core.gplace $(CORE_BASE) flow/nc_core/place.mk flow/nc_core/resize.tcl $(CORE_PLACE_HOOKS) \
	  -- $(call orfs,nc_core) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

core-cts: core-place
	$(STAGE) "nc_core clock tree" $(STAMPS)/nc_core.cts $(CORE)/4_cts.odb \
	  $(STAMPS)/nc_core.place $(CORE_BASE) flow/common/cts.mk flow/nc_core/cts.mk $(TREE_HOOKS) \
	  flow/nc_core/tree_hook.tcl flow/nc_core/tree_top.tcl \
	  -- $(call orfs,nc_core) do-4_1_cts do-4_cts

core-grt: core-cts
	$(STAGE) "nc_core global route" $(STAMPS)/nc_core.grt $(CORE)/5_1_grt.odb \
	  $(STAMPS)/nc_core.cts $(CORE_BASE) flow/nc_core/route.mk flow/nc_core/global_route.tcl $(GRT_HOOKS) \
	  -- $(call orfs,nc_core) do-5_1_grt

core-route: core-grt
	$(STAGE) "nc_core detailed route" $(STAMPS)/nc_core.route $(CORE)/5_route.odb \
	  $(STAMPS)/nc_core.grt $(CORE_BASE) flow/nc_core/route.mk \
	  -- $(call orfs,nc_core) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

core-final: core-route
	$(STAGE) "nc_core finish" $(STAMPS)/nc_core.final $(CORE)/6_final.odb \
	  $(STAMPS)/nc_core.route $(CORE_BASE) flow/nc_core/layer_rc.tcl \
	  -- $(call orfs,nc_core) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(STAGE) "nc_core slew ECO" $(STAMPS)/nc_core.slew_eco $(CORE)/6_final.odb \
	  $(STAMPS)/nc_core.final flow/nc_core/slew_vt.tcl \
	  -- sh -c "$(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/flow/nc_core/slew_vt.tcl \
	    RUN_LOG_NAME_STEM=6_slew_eco SLEW_ECO_LIMIT=300 && $(call orfs,nc_core) do-6_report"
	$(STAGE) "nc_core hold ECO" $(STAMPS)/nc_core.hold_eco $(CORE)/6_final.odb \
	  $(STAMPS)/nc_core.slew_eco flow/common/setup_vt.tcl \
	  -- sh -c "$(call setup_eco,nc_core)"
	$(STAGE) "nc_core routing ECO" $(STAMPS)/nc_core.route_eco $(CORE)/6_final.odb \
	  $(STAMPS)/nc_core.hold_eco flow/nc_core/route_eco.tcl \
	  -- sh -c "$(call route_eco,find) && $(call route_eco,repair) && \
	    $(call route_eco,judge,ROUTE_ECO_ODB=6_route_eco.odb) && $(call orfs,nc_core) do-6_report"
	$(STAGE) "nc_core GDS" $(STAMPS)/nc_core.gds $(CORE)/6_final.gds \
	  $(STAMPS)/nc_core.route_eco $(STAMPS)/nc_cluster.gds flow/nc_core/gds_merge.py flow/nc_core/route.mk \
	  -- $(call orfs,nc_core) do-klayout_tech do-klayout do-klayout_wrap do-gds-blocks

# Scan chains of the top after global placement
core-check-floorplan: core-gplace
	$(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_3_check_floorplan CHECK_ODB=3_3_place_gp.odb

# Cells, timing, supplies and a picture of the placed top
core-report: core-place
	$(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report CHECK_ODB=3_place.odb
	$(call orfs,nc_core) run RUN_SCRIPT=$(CURDIR)/flow/nc_core/supply_check.tcl \
	  RUN_LOG_NAME_STEM=3_place_supply_check CHECK_ODB=3_place.odb
	$(call picture,nc_core,3_place)
