# Hand-off views

.PHONY: handoff handoff-base handoff-raise handoff-eco handoff-eco-raise handoff-views

HANDOFF      := build/handoff
HANDOFF_WORK := build/handoff/work

# Base revision, from the base flow and constraints
handoff: handoff-base

handoff-base: cluster-abstract core-final
	$(MAKE) --no-print-directory handoff-views REVISION=base CLUSTER_VARIANT=base CORE_VARIANT=base \
	  SDC_FOLDER=constraints

# 943 ps revision, from the raise round's variants, which read SLVT cells too
handoff-raise: cluster-raise-views core-raise
	$(MAKE) --no-print-directory handoff-views REVISION=raise CLUSTER_VARIANT=$(RAISE_ROUND) \
	  CORE_VARIANT=$(RAISE_ROUND) SDC_FOLDER=constraints/raise HANDOFF_FLOW_VARS="$(RAISE_VT)"

# Release 1.3: the leak-15 ECO of each stepping, with the clusters' ECO views
handoff-eco: cluster-eco-views core-eco
	$(MAKE) --no-print-directory handoff-views REVISION=eco CLUSTER_VARIANT=eco CORE_VARIANT=eco \
	  SDC_FOLDER=constraints

handoff-eco-raise: cluster-eco-raise-views core-eco-raise
	$(MAKE) --no-print-directory handoff-views REVISION=eco_raise CLUSTER_VARIANT=eco_raise \
	  CORE_VARIANT=eco_raise SDC_FOLDER=constraints/raise HANDOFF_FLOW_VARS="$(RAISE_VT)"

# One revision's views, from the flow variants and constraints folder that its target names.
# It builds nothing, so the revision's own target has to bring its databases up to date first.
HANDOFF_FOLDER  = $(HANDOFF)/$(REVISION)
HANDOFF_CLUSTER = $(WORK_HOME)/results/asap7/nc_cluster/$(CLUSTER_VARIANT)
HANDOFF_CORE    = $(WORK_HOME)/results/asap7/nc_core/$(CORE_VARIANT)
HANDOFF_STAMP   = $(STAMPS)/handoff_$(REVISION)
HANDOFF_SDC     = $(abspath $(SDC_FOLDER))

# A session on the final top, with the clusters' views of the revision
handoff_session = $(call orfs,nc_core) FLOW_VARIANT=$(CORE_VARIANT) CLUSTER_ABSTRACT=$(abspath $(HANDOFF_CLUSTER)) \
  $(HANDOFF_FLOW_VARS) run RUN_SCRIPT=$(abspath $(HANDOFF_WORK)/$(1).tcl) RUN_LOG_NAME_STEM=handoff_$(REVISION)_$(2) \
  HANDOFF_FOLDER=$(abspath $(HANDOFF_FOLDER)) $(3)
core_view = $(call handoff_session,core_view,$(1),CORNERS=$(1) HANDOFF_SDC=$(HANDOFF_SDC)/nc_core_func.sdc $(2))
core_sdc  = $(call handoff_session,core_sdc,$(1),HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_SDC)/nc_core_$(1).sdc \
  HANDOFF_ROOT=$(CURDIR))

HANDOFF_VIEW_INPUTS = $(HANDOFF_CORE)/6_final.odb $(HANDOFF_CORE)/6_final.spef $(HANDOFF_SDC)/nc_core_func.sdc \
  $(HANDOFF_WORK)/core_view.tcl
HANDOFF_COPIES = $(HANDOFF_CORE)/6_final.gds $(HANDOFF_CORE)/6_final.v $(HANDOFF_CORE)/6_final.spef \
  $(HANDOFF_CLUSTER)/nc_cluster.lef $(foreach corner,slow typical fast,$(HANDOFF_CLUSTER)/nc_cluster_$(corner).lib) \
  $(HANDOFF_CLUSTER)/6_final.gds $(HANDOFF_CLUSTER)/6_final.v $(HANDOFF_CLUSTER)/6_final.spef

handoff-views: $(HANDOFF_WORK)/core_view.tcl $(HANDOFF_WORK)/core_sdc.tcl
	@test -n "$(REVISION)" -a -n "$(CLUSTER_VARIANT)" -a -n "$(CORE_VARIANT)" -a -n "$(SDC_FOLDER)" || \
	  { echo "handoff-views: set REVISION, CLUSTER_VARIANT, CORE_VARIANT and SDC_FOLDER" >&2; exit 1; }
	@mkdir -p $(HANDOFF_FOLDER)
	$(STAGE) "nc_core $(REVISION) views, slow" $(HANDOFF_STAMP).slow $(HANDOFF_FOLDER)/nc_core_slow.lib \
	  $(HANDOFF_VIEW_INPUTS) $(HANDOFF_CLUSTER)/nc_cluster_slow.lib -- $(call core_view,slow)
	$(STAGE) "nc_core $(REVISION) views, typical" $(HANDOFF_STAMP).typical $(HANDOFF_FOLDER)/nc_core_typical.lib \
	  $(HANDOFF_VIEW_INPUTS) $(HANDOFF_CLUSTER)/nc_cluster_typical.lib \
	  -- $(call core_view,typical,TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $$(CLUSTER_ABSTRACT)/nc_cluster_typical.lib')
	$(STAGE) "nc_core $(REVISION) views, fast" $(HANDOFF_STAMP).fast $(HANDOFF_FOLDER)/nc_core_fast.lib \
	  $(HANDOFF_VIEW_INPUTS) $(HANDOFF_CLUSTER)/nc_cluster_fast.lib -- $(call core_view,fast)
	$(STAGE) "nc_core $(REVISION) constraints, func" $(HANDOFF_STAMP).func $(HANDOFF_FOLDER)/nc_core_func.sdc \
	  $(HANDOFF_CORE)/6_final.odb $(HANDOFF_SDC)/nc_core_func.sdc $(HANDOFF_WORK)/core_sdc.tcl -- $(call core_sdc,func)
	$(STAGE) "nc_core $(REVISION) constraints, shift" $(HANDOFF_STAMP).shift $(HANDOFF_FOLDER)/nc_core_shift.sdc \
	  $(HANDOFF_CORE)/6_final.odb $(HANDOFF_SDC)/nc_core_shift.sdc $(HANDOFF_WORK)/core_sdc.tcl -- $(call core_sdc,shift)
	$(STAGE) "nc_core $(REVISION) hand-off folder" $(HANDOFF_STAMP).folder $(HANDOFF_FOLDER)/SHA256SUMS \
	  $(HANDOFF_COPIES) $(foreach corner,slow typical fast,$(HANDOFF_FOLDER)/nc_core_$(corner).lib) \
	  $(HANDOFF_FOLDER)/nc_core_func.sdc $(HANDOFF_FOLDER)/nc_core_shift.sdc \
	  scripts/pin_plan.tcl scripts/check_pin_plan.tcl flow/nc_core/pin_plan.tcl flow/nc_core/pins.tcl doc/pin_plan.csv \
	  -- sh -c '$(HANDOFF_FILL)'

# Copy the layouts, netlists and parasitics, then write and check the pin plan. The kit's extraction
# rules hold one RC model, so one SPEF serves the slow, typical and fast corners.
HANDOFF_FILL = set -e; folder=$(HANDOFF_FOLDER); rm -f $$folder/SHA256SUMS; \
  cp $(HANDOFF_CORE)/6_final.gds $$folder/nc_core.gds; \
  cp $(HANDOFF_CORE)/6_final.v $$folder/nc_core.v; \
  cp $(HANDOFF_CORE)/6_final.spef $$folder/nc_core.spef; \
  cp $(HANDOFF_CLUSTER)/nc_cluster.lef $(foreach corner,slow typical fast,$(HANDOFF_CLUSTER)/nc_cluster_$(corner).lib) $$folder/; \
  cp $(HANDOFF_CLUSTER)/6_final.gds $$folder/nc_cluster.gds; \
  cp $(HANDOFF_CLUSTER)/6_final.v $$folder/nc_cluster.v; \
  cp $(HANDOFF_CLUSTER)/6_final.spef $$folder/nc_cluster.spef; \
  test -s $$folder/nc_core.lef; \
  PIN_PLAN_ODB=$(HANDOFF_CORE)/6_final.odb PIN_PLAN_CSV=$$folder/nc_core_pin_plan.csv \
    openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/pin_plan.tcl; \
  tclsh scripts/check_pin_plan.tcl $$folder/nc_core_pin_plan.csv; \
  diff doc/pin_plan.csv $$folder/nc_core_pin_plan.csv || \
    { echo "handoff: doc/pin_plan.csv differs from the $(REVISION) database" >&2; exit 1; }; \
  cd $$folder && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS; \
  echo "handoff: $$folder"

# Session scripts
# They are kept here and written to the build folder, where the sessions read them.
$(HANDOFF_WORK)/core_view.tcl: flow/handoff.mk
	$(shell mkdir -p $(@D))$(file >$@,$(HANDOFF_VIEW_TCL))

$(HANDOFF_WORK)/core_sdc.tcl: flow/handoff.mk
	$(shell mkdir -p $(@D))$(file >$@,$(HANDOFF_SDC_TCL))

define HANDOFF_VIEW_TCL
# nc_core views of one corner

# Load exactly one corner, as the cluster's abstract does
set corners $$::env(CORNERS)
if {[llength $$corners] != 1} { error "handoff: load one corner, not $$corners" }
set view_corner [lindex $$corners 0]
set folder $$::env(HANDOFF_FOLDER)

# Read the routed top, its parasitics and the clusters' views
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(RESULTS_DIR)/6_final.odb
read_spef $$::env(RESULTS_DIR)/6_final.spef

# Read the constraints without set_driving_cell. write_timing_model folds an input's driver into
# every arc from it, and the chip times the router's and the register host's own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "handoff: left out set_driving_cell [lrange $$args 0 3]"
}
set ::clock_tree_built 1
source $$::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Time through the built tree, so that the view carries its insertion delay
set_propagated_clock [all_clocks]
report_wns -digits 1
report_worst_slack -min -digits 1

# Write the physical view, then the timing view
write_abstract_lef -bloat_occupied_layers $$folder/nc_core.lef
write_timing_model -library_name nc_core_$$view_corner $$folder/nc_core_$$view_corner.lib
puts "handoff: $$folder/nc_core_$$view_corner.lib"
endef

define HANDOFF_SDC_TCL
# nc_core constraints of one mode

source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(RESULTS_DIR)/6_final.odb
read_spef $$::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints as sign-off reads them, with the scan controls held by case analysis.
# The port budgets count from the register nearest the built tree's mean arrival, which the
# written file names as each delay's reference pin.
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
# The revision's shift constraints source the base's by a path from the project's root.
cd $$::env(HANDOFF_ROOT)
source $$::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them with every value resolved
set file $$::env(HANDOFF_FOLDER)/nc_core_$$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $$file
puts "handoff: $$file"
endef
