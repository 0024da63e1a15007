# Repair buffers, hold by path class and power by group, on a built level

.PHONY: count count-cluster count-core

COUNT_OUT    := build/count
COUNT_STAGES := 2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb

# $(1) level, $(2) script, $(3) log stem, $(4) further variables
count_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4) \
  > $(COUNT_OUT)/$(1)/$(3).log 2>&1 || { tail -n 5 $(COUNT_OUT)/$(1)/$(3).log; exit 1; }
# Hold is read at the fast corner alone, one corner a session as sign-off reads it. Ports are
# timed by the level's own constraints, read after the parasitics, so that their budgets count from
# the same mean clock arrival as sign-off's.
hold_run = $(call count_run,$(1),scripts/hold_classes.tcl,hold_$(2),CORNERS=fast CHECK_ODB=$(3) HOLD_PARASITICS=$(4) \
  HOLD_LABEL=$(1)-$(2) HOLD_TABLE=$(CURDIR)/$(COUNT_OUT)/$(1)/hold_$(2).tsv \
  HOLD_SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc $(5))

# Clock insertion by gate level at the slow corner, on the tree step's estimate and routed
insertion_run = $(call count_run,$(1),scripts/insertion_levels.tcl,insertion_$(2),CORNERS=slow CHECK_ODB=$(3) \
  INSERTION_LABEL=$(1)-$(2) INSERTION_TABLE=$(CURDIR)/$(COUNT_OUT)/$(1)/insertion_$(2).tsv \
  INSERTION_SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc)

# The 1.0 estimate of the tree step: clock wires on M5, signal wires at the platform's figure
M5_ESTIMATE := HOLD_CLOCK_RC='-layer M5' HOLD_SIGNAL_RC='-resistance 0.0323 -capacitance 0.173'

# $(1) level, $(2) sign-off run folder that holds power/instances.tsv, $(3) memory power by master
count_level = mkdir -p $(COUNT_OUT)/$(1) && \
  $(call count_run,$(1),scripts/repair_count.tcl,repair_count,COUNT_LABEL=$(1) COUNT_STAGES='$(COUNT_STAGES)') && \
  $(call hold_run,$(1),tree,4_cts.odb,placement) && \
  $(call hold_run,$(1),global_route,5_1_grt.odb,global_route) && \
  $(call hold_run,$(1),routed,6_final.odb,spef) && \
  $(call hold_run,$(1),final_estimate,6_final.odb,placement) && \
  $(call hold_run,$(1),final_m5,6_final.odb,placement,$(M5_ESTIMATE)) && \
  $(call insertion_run,$(1),tree,4_cts.odb) && \
  $(call insertion_run,$(1),routed,6_final.odb) && \
  python3 scripts/hold_compare.py $(COUNT_OUT)/$(1)/hold_final_estimate.tsv $(COUNT_OUT)/$(1)/hold_routed.tsv \
    > $(COUNT_OUT)/$(1)/compare_estimate.txt && \
  python3 scripts/hold_compare.py $(COUNT_OUT)/$(1)/hold_final_m5.tsv $(COUNT_OUT)/$(1)/hold_routed.tsv \
    > $(COUNT_OUT)/$(1)/compare_m5.txt && \
  python3 scripts/hold_compare.py $(COUNT_OUT)/$(1)/hold_global_route.tsv $(COUNT_OUT)/$(1)/hold_routed.tsv \
    > $(COUNT_OUT)/$(1)/compare_global_route.txt && \
  $(call count_run,$(1),scripts/power_breakdown.tcl,power,CHECK_ODB=6_final.odb POWER_LABEL=$(1) \
    POWER_TABLE=$(CURDIR)/$(2)/power/instances.tsv POWER_MACRO_MW='$(3)') && \
  grep -h '^repair count\|^hold classes\|^insertion \|^power ' $(COUNT_OUT)/$(1)/*.log > $(COUNT_OUT)/$(1)/summary.txt && \
  cat $(COUNT_OUT)/$(1)/summary.txt $(COUNT_OUT)/$(1)/compare_*.txt

# The power tables read the sign-off runs of the levels, which make signoff leaves in build/signoff.
count: count-cluster count-core

count-cluster: cluster-final
	$(call count_level,nc_cluster,build/signoff/nc_cluster,fakeram_256x64 1.1 fakeregfile_128x64 1.6)

count-core: core-final
	$(call count_level,nc_core,build/signoff/nc_core,fakeregfile_64x64 0.7 fakeram7_64x28 0.7)
