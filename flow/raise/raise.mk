# Clock raise to 943 ps, by ECO rounds on the routed base

.PHONY: cluster-raise cluster-raise-views core-raise raise-count-fault

# Round and sources
# Each round is a flow variant of its own, made from the routed base of its level. The cluster
# comes first, and the top's round times the clusters by the round's views.
RAISE_ROUND        ?= raise1
RAISE_CLUSTER_BASE ?= $(CLUSTER)
RAISE_CORE_BASE    ?= $(CORE)
RAISE_CLUSTER_NEEDS ?= cluster-final
RAISE_CORE_NEEDS    ?= core-final
CLUSTER_RAISE := $(WORK_HOME)/results/asap7/nc_cluster/$(RAISE_ROUND)
CORE_RAISE    := $(WORK_HOME)/results/asap7/nc_core/$(RAISE_ROUND)
RAISE_SCRIPTS := flow/raise/raise.mk flow/raise/round.tcl flow/raise/judge.tcl flow/raise/count_changes.tcl \
  flow/raise/block_views.tcl

# Round settings
# The base has no SLVT, which the raise may use up to 28% of cells at every level. A round may
# touch 4% of a cluster's instances and 6% of the top's own, fill and taps left out.
RAISE_VT          := ASAP7_USE_VT='LVT RVT SLVT'
RAISE_SLVT_PCT    := 28
RAISE_BUDGET_nc_cluster := 4
RAISE_BUDGET_nc_core    := 6
RAISE_REPAIR := RAISE_SETUP_MARGIN=5 RAISE_SWAP_PASSES=8 RAISE_TNS_PERCENT=100 RAISE_MAX_PASSES=10

# Hold margin of a round's swaps, in ps
# A cluster's swap goes back when it leaves a path under 10 ps, the cluster's own hold target. On
# the base of release 1.1, whose scan links inside a leaf mostly have no hold buffer, swapping
# both flops of such a link to SLVT left it at 9.24 ps with a margin of 3 ps.
RAISE_HOLD_MARGIN_nc_cluster := 10
RAISE_HOLD_MARGIN_nc_core    := 3

# Copy the base, run the round and count its changes
# $(1) level, $(2) base results, $(3) round results, $(4) further ORFS variables
raise_round = mkdir -p $(3) && cp $(2)/6_final.odb $(3)/6_raise_source.odb && \
  cp $(2)/6_final.spef $(3)/6_raise_source.spef && cp $(2)/route.guide $(3)/6_raise_source.guide && \
  $(call orfs,$(1)) FLOW_VARIANT=$(RAISE_ROUND) $(RAISE_VT) $(4) run RUN_SCRIPT=$(CURDIR)/flow/raise/round.tcl \
    RUN_LOG_NAME_STEM=6_raise_round RAISE_SDC=$(CURDIR)/constraints/raise/$(1)_func.sdc \
    RAISE_JUDGE=$(CURDIR)/flow/raise/judge.tcl $(RAISE_REPAIR) RAISE_HOLD_MARGIN=$(RAISE_HOLD_MARGIN_$(1)) && \
  mkdir -p $(WORK_HOME)/logs/asap7/$(1)/$(RAISE_ROUND) && \
  COUNT_LEVEL=$(1) COUNT_BASE=$(3)/6_raise_source.odb COUNT_ROUND=$(3)/6_1_fill.odb \
    COUNT_LIMIT_PCT=$(RAISE_BUDGET_$(1)) COUNT_SLVT_LIMIT_PCT=$(RAISE_SLVT_PCT) \
    openroad -no_init -no_splash -exit -threads 1 $(CURDIR)/flow/raise/count_changes.tcl \
    2>&1 | tee $(WORK_HOME)/logs/asap7/$(1)/$(RAISE_ROUND)/6_raise_count.log && \
  grep -q '^count changes PASS' $(WORK_HOME)/logs/asap7/$(1)/$(RAISE_ROUND)/6_raise_count.log && \
  $(call orfs,$(1)) FLOW_VARIANT=$(RAISE_ROUND) $(RAISE_VT) $(4) do-6_report $(RAISE_GDS_$(1))

# GDS of a round, merged as the base's is
RAISE_GDS_nc_cluster := do-gds
RAISE_GDS_nc_core    := do-klayout_tech do-klayout do-klayout_wrap do-gds-blocks

# The change count on a copy of the top's base with 1,500 cells moved by a site, over its budget
raise-count-fault: core-final
	@mkdir -p build/raise_fault
	COUNT_SOURCE=$(CORE)/6_final.odb COUNT_OUT=build/raise_fault/moved.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/raise_moved_cells.tcl
	@if COUNT_LEVEL=nc_core COUNT_BASE=$(CORE)/6_final.odb COUNT_ROUND=build/raise_fault/moved.odb \
	    COUNT_LIMIT_PCT=$(RAISE_BUDGET_nc_core) COUNT_SLVT_LIMIT_PCT=$(RAISE_SLVT_PCT) \
	    openroad -no_init -no_splash -exit -threads 1 flow/raise/count_changes.tcl > build/raise_fault/count.log 2>&1; then \
	  echo "raise-count-fault: the moved cells were not caught"; exit 1; fi
	@echo "raise-count-fault: caught: $$(grep '^count changes' build/raise_fault/count.log)"

# nc_cluster round, then its final report and GDS
cluster-raise: $(RAISE_CLUSTER_NEEDS)
	$(STAGE) "nc_cluster $(RAISE_ROUND)" $(STAMPS)/nc_cluster.$(RAISE_ROUND) $(CLUSTER_RAISE)/6_final.gds \
	  $(RAISE_CLUSTER_BASE)/6_final.odb $(RAISE_CLUSTER_BASE)/6_final.spef $(RAISE_CLUSTER_BASE)/route.guide \
	  constraints/raise/nc_cluster_func.sdc $(RAISE_SCRIPTS) \
	  -- sh -c "$(call raise_round,nc_cluster,$(RAISE_CLUSTER_BASE),$(CLUSTER_RAISE))"

# nc_cluster views of the round, one session a corner
raise_view = $(call cluster_view,$(1),FLOW_VARIANT=$(RAISE_ROUND) $(RAISE_VT) \
  SDC_FILE=$(CURDIR)/constraints/raise/nc_cluster_func.sdc $(2))
RAISE_VIEW_INPUTS = $(STAMPS)/nc_cluster.$(RAISE_ROUND) constraints/raise/nc_cluster_func.sdc \
  flow/nc_core/cluster_abstract.tcl

cluster-raise-views: cluster-raise
	$(STAGE) "nc_cluster $(RAISE_ROUND) views, slow" $(STAMPS)/nc_cluster.$(RAISE_ROUND)_slow \
	  $(CLUSTER_RAISE)/nc_cluster_slow.lib $(RAISE_VIEW_INPUTS) -- $(call raise_view,slow)
	$(STAGE) "nc_cluster $(RAISE_ROUND) views, typical" $(STAMPS)/nc_cluster.$(RAISE_ROUND)_typical \
	  $(CLUSTER_RAISE)/nc_cluster_typical.lib $(RAISE_VIEW_INPUTS) \
	  -- $(call raise_view,typical,TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_LIBS)')
	$(STAGE) "nc_cluster $(RAISE_ROUND) views, fast" $(STAMPS)/nc_cluster.$(RAISE_ROUND)_fast \
	  $(CLUSTER_RAISE)/nc_cluster_fast.lib $(RAISE_VIEW_INPUTS) -- $(call raise_view,fast)

# nc_core round on the round's cluster views, then its final report and GDS
cluster_round_views = CLUSTER_ABSTRACT=$(CLUSTER_RAISE) RAISE_BLOCK_LEFS=$(CLUSTER_RAISE)/nc_cluster.lef

core-raise: cluster-raise-views $(RAISE_CORE_NEEDS)
	$(STAGE) "nc_core $(RAISE_ROUND)" $(STAMPS)/nc_core.$(RAISE_ROUND) $(CORE_RAISE)/6_final.gds \
	  $(RAISE_CORE_BASE)/6_final.odb $(RAISE_CORE_BASE)/6_final.spef $(RAISE_CORE_BASE)/route.guide \
	  constraints/raise/nc_core_func.sdc \
	  $(STAMPS)/nc_cluster.$(RAISE_ROUND)_slow $(STAMPS)/nc_cluster.$(RAISE_ROUND)_fast $(RAISE_SCRIPTS) \
	  -- sh -c "$(call raise_round,nc_core,$(RAISE_CORE_BASE),$(CORE_RAISE),$(cluster_round_views))"
