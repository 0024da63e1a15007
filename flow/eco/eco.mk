# Release 1.3: the leak-15 ECO on the routed databases of both steppings

.PHONY: cluster-eco-synth core-eco-synth cluster-eco cluster-eco-raise

ECO_SCRIPTS := flow/eco/eco.mk flow/eco/eco.tcl flow/eco/find_patch.py flow/raise/count_changes.tcl \
  flow/common/setup_vt.tcl
ECO_SYNTH_nc_cluster := $(WORK_HOME)/results/asap7/nc_cluster/eco_synth
ECO_SYNTH_nc_core    := $(WORK_HOME)/results/asap7/nc_core/eco_synth

# Synthesis of the patched RTL, which sign-off proves each ECO netlist against
cluster-eco-synth: eco-source
	$(STAGE) "nc_cluster eco synth" $(STAMPS)/nc_cluster.eco_synth $(ECO_SYNTH_nc_cluster)/1_2_yosys.v \
	  build/eco/stamps/source $(CLUSTER_BASE) flow/nc_cluster/synth.mk \
	  -- $(call orfs,nc_cluster) FLOW_VARIANT=eco_synth \
	  VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(CLUSTER_RTL))' do-yosys-canonicalize do-yosys

core-eco-synth: eco-source
	$(STAGE) "nc_core eco synth" $(STAMPS)/nc_core.eco_synth $(ECO_SYNTH_nc_core)/1_2_yosys.v \
	  build/eco/stamps/source $(CORE_BASE) flow/nc_core/synth.mk \
	  -- $(call orfs,nc_core) FLOW_VARIANT=eco_synth \
	  VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(CLUSTER_RTL) $(CORE_RTL))' do-yosys-canonicalize do-yosys

# Bounds of an ECO, as a share of the source's instances without fill and taps
ECO_BUDGET_nc_cluster := 4
ECO_BUDGET_nc_core    := 6
# The cluster's hold target is +10 ps at the fast corner. The hold session repairs to 1 ps more,
# since the third round's Vt swaps took the raise cluster from +10.00 to +9.97 ps (run eco-raise-2).
ECO_HOLD_MARGIN_nc_cluster := 11
ECO_HOLD_MARGIN_nc_core    := 3
# Setup margin of the repair, in ps: release 1.2's cluster had +10.20 ps at sign-off
ECO_SETUP_MARGIN := 10
# Vt of the patch's cells: the decode and the gated sign sit on the fire paths
ECO_VT := L

# Copy the source, find the patch on a cluster's netlist, patch and route, repair, count, report
# The routed repair missed by 1.55 ps on one path that its estimate had given 12 ps (run eco-base-1),
# so the base's setup ECO by Vt follows on the extracted ECO database as the third round.
# $(1) level, $(2) source results, $(3) ECO results, $(4) constraints, $(5) SLVT cap in %,
# $(6) further ORFS variables
eco_log = $(WORK_HOME)/logs/asap7/$(1)/$(notdir $(3))
eco_find = FIND_PATCH_JOBS=8 $(PYTHON) flow/eco/find_patch.py $(2)/6_final.v 0,1,2,3,4,5,6,7 $(3)/6_eco_patch.json \
    2>&1 | tee $(call eco_log,$(1),$(2),$(3))/6_eco_find.log && \
  grep -q '^find_patch: PASS' $(call eco_log,$(1),$(2),$(3))/6_eco_find.log
eco_run = mkdir -p $(3) $(call eco_log,$(1),$(2),$(3)) && \
  cp $(2)/6_final.odb $(3)/6_eco_source.odb && cp $(call results,$(1))/route.guide $(3)/6_eco_source.guide && \
  $(if $(filter nc_cluster,$(1)),$(call eco_find,$(1),$(2),$(3)),echo eco: the patch at the top is the ID read) && \
  $(call orfs,$(1)) FLOW_VARIANT=$(notdir $(3)) $(6) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl ECO_STEP=patch \
    RUN_LOG_NAME_STEM=6_eco_patch ECO_SDC=$(CURDIR)/$(4) ECO_PATCH=$(3)/6_eco_patch.json ECO_VT=$(ECO_VT) && \
  $(call orfs,$(1)) FLOW_VARIANT=$(notdir $(3)) $(6) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl ECO_STEP=hold \
    RUN_LOG_NAME_STEM=6_eco_hold ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) && \
  $(call orfs,$(1)) FLOW_VARIANT=$(notdir $(3)) $(6) do-6_report && \
  $(call orfs,$(1)) FLOW_VARIANT=$(notdir $(3)) $(6) run RUN_SCRIPT=$(CURDIR)/flow/common/setup_vt.tcl \
    RUN_LOG_NAME_STEM=6_setup_eco VT_ECO_SETUP_MARGIN=5 VT_ECO_HOLD_MARGIN=10 \
    VT_ECO_HOLD_TARGET=$(VT_ECO_HOLD_TARGET_$(1)) && \
  COUNT_LEVEL=$(1) COUNT_BASE=$(3)/6_eco_source.odb COUNT_ROUND=$(3)/6_1_fill.odb \
    COUNT_LIMIT_PCT=$(ECO_BUDGET_$(1)) COUNT_SLVT_LIMIT_PCT=$(5) \
    openroad -no_init -no_splash -exit -threads 1 $(CURDIR)/flow/raise/count_changes.tcl \
    2>&1 | tee $(call eco_log,$(1),$(2),$(3))/6_eco_count.log && \
  grep -q '^count changes PASS' $(call eco_log,$(1),$(2),$(3))/6_eco_count.log && \
  $(call orfs,$(1)) FLOW_VARIANT=$(notdir $(3)) $(6) do-6_report $(RAISE_GDS_$(1))

PYTHON ?= python3
CLUSTER_ECO       := $(WORK_HOME)/results/asap7/nc_cluster/eco
CLUSTER_ECO_RAISE := $(WORK_HOME)/results/asap7/nc_cluster/eco_raise
CORE_ECO          := $(WORK_HOME)/results/asap7/nc_core/eco
CORE_ECO_RAISE    := $(WORK_HOME)/results/asap7/nc_core/eco_raise

# nc_cluster ECO on the 980 ps base: no SLVT
cluster-eco: cluster-final
	$(STAGE) "nc_cluster eco" $(STAMPS)/nc_cluster.eco $(CLUSTER_ECO)/6_final.gds \
	  $(CLUSTER)/6_final.odb $(CLUSTER)/route.guide constraints/nc_cluster_func.sdc $(ECO_SCRIPTS) \
	  -- sh -c "$(call eco_run,nc_cluster,$(CLUSTER),$(CLUSTER_ECO),constraints/nc_cluster_func.sdc,0)"

# nc_cluster ECO on the 943 ps raise database
cluster-eco-raise: cluster-raise
	$(STAGE) "nc_cluster eco_raise" $(STAMPS)/nc_cluster.eco_raise $(CLUSTER_ECO_RAISE)/6_final.gds \
	  $(CLUSTER_RAISE)/6_final.odb $(CLUSTER)/route.guide constraints/raise/nc_cluster_func.sdc $(ECO_SCRIPTS) \
	  -- sh -c "$(call eco_run,nc_cluster,$(CLUSTER_RAISE),$(CLUSTER_ECO_RAISE),constraints/raise/nc_cluster_func.sdc,$(RAISE_SLVT_PCT),$(RAISE_VT))"

# nc_cluster views of an ECO, one session a corner
# $(1) ECO variant, $(2) constraints, $(3) further ORFS variables
eco_view = $(call cluster_view,$(1),FLOW_VARIANT=$(2) SDC_FILE=$(CURDIR)/$(3) $(4))
define eco_views
	$(STAGE) "nc_cluster $(1) views, slow" $(STAMPS)/nc_cluster.$(1)_slow $(2)/nc_cluster_slow.lib \
	  $(STAMPS)/nc_cluster.$(1) $(3) flow/nc_core/cluster_abstract.tcl -- $(call eco_view,slow,$(1),$(3),$(4))
	$(STAGE) "nc_cluster $(1) views, typical" $(STAMPS)/nc_cluster.$(1)_typical $(2)/nc_cluster_typical.lib \
	  $(STAMPS)/nc_cluster.$(1) $(3) flow/nc_core/cluster_abstract.tcl \
	  -- $(call eco_view,typical,$(1),$(3),$(4) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_LIBS)')
	$(STAGE) "nc_cluster $(1) views, fast" $(STAMPS)/nc_cluster.$(1)_fast $(2)/nc_cluster_fast.lib \
	  $(STAMPS)/nc_cluster.$(1) $(3) flow/nc_core/cluster_abstract.tcl -- $(call eco_view,fast,$(1),$(3),$(4))
endef

.PHONY: cluster-eco-views cluster-eco-raise-views core-eco core-eco-raise

cluster-eco-views: cluster-eco
	$(call eco_views,eco,$(CLUSTER_ECO),constraints/nc_cluster_func.sdc,)

cluster-eco-raise-views: cluster-eco-raise
	$(call eco_views,eco_raise,$(CLUSTER_ECO_RAISE),constraints/raise/nc_cluster_func.sdc,$(RAISE_VT))

# nc_core ECO on each stepping, with the clusters' ECO views
core-eco: cluster-eco-views core-final
	$(STAGE) "nc_core eco" $(STAMPS)/nc_core.eco $(CORE_ECO)/6_final.gds \
	  $(CORE)/6_final.odb $(CORE)/route.guide constraints/nc_core_func.sdc $(ECO_SCRIPTS) flow/eco/id_patch.tcl \
	  $(STAMPS)/nc_cluster.eco_slow $(STAMPS)/nc_cluster.eco_fast \
	  -- sh -c "$(call eco_run,nc_core,$(CORE),$(CORE_ECO),constraints/nc_core_func.sdc,0,CLUSTER_ABSTRACT=$(CLUSTER_ECO) ECO_BLOCK_LEFS=$(CLUSTER_ECO)/nc_cluster.lef)"

core-eco-raise: cluster-eco-raise-views core-raise
	$(STAGE) "nc_core eco_raise" $(STAMPS)/nc_core.eco_raise $(CORE_ECO_RAISE)/6_final.gds \
	  $(CORE_RAISE)/6_final.odb $(CORE)/route.guide constraints/raise/nc_core_func.sdc $(ECO_SCRIPTS) flow/eco/id_patch.tcl \
	  $(STAMPS)/nc_cluster.eco_raise_slow $(STAMPS)/nc_cluster.eco_raise_fast \
	  -- sh -c "$(call eco_run,nc_core,$(CORE_RAISE),$(CORE_ECO_RAISE),constraints/raise/nc_core_func.sdc,$(RAISE_SLVT_PCT),$(RAISE_VT) CLUSTER_ABSTRACT=$(CLUSTER_ECO_RAISE) ECO_BLOCK_LEFS=$(CLUSTER_ECO_RAISE)/nc_cluster.lef)"

# The patch search's own check on bad patches, each of which must fail: a decode that also takes a
# leak of 14, one plain mark on every load of a mended net (sign-off's equivalence check failed the
# write data so, run signoff-eco-1), and one fire-qualified mark (the spike masks, run signoff-eco-2).
# Lane 1 has both kinds of mended net.
ECO_FIND_FAULTS := decode14 plain fire
.PHONY: eco-find-fault
eco-find-fault: cluster-final
	@mkdir -p build/eco
	@for fault in $(ECO_FIND_FAULTS); do \
	  if FIND_PATCH_FAULT=$$fault FIND_PATCH_JOBS=1 $(PYTHON) flow/eco/find_patch.py $(CLUSTER)/6_final.v 1 \
	      build/eco/find_fault_$$fault.json > build/eco/find_fault_$$fault.log 2>&1; then \
	    echo "eco-find-fault: $$fault was not caught"; exit 1; fi; \
	  grep -q 'errors in the exhaustive check' build/eco/find_fault_$$fault.log || \
	    { echo "eco-find-fault: $$fault: the search stopped before its check"; exit 1; }; \
	  echo "eco-find-fault: $$fault caught: $$(grep 'errors in the exhaustive' build/eco/find_fault_$$fault.log)"; \
	done
