# nc_core routing and finish

export SKIP_INCREMENTAL_REPAIR      = 0
export PRE_GLOBAL_ROUTE_TCL         = $(CORE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(COMMON_FLOW)/grt_hook.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The clusters' layouts join the top's GDS
export ADDITIONAL_GDS += $(CLUSTER_ABSTRACT)/6_final.gds

# The platform gives M8 and M9 no resistance, which stops the final drop analysis
export PRE_FINAL_REPORT_TCL = $(CORE_FLOW)/layer_rc.tcl

# GDS merge
# Each run writes its own via cells, and a via of the top and one of the cluster can share a name
# with different pads. The flow's merge joins the two cells' shapes, which changed the cluster's
# M6 pads inside the top and broke M6.AUX.3, so the top merges with its own script, which keeps
# such a cell apart under the block's name and checks every block against its own file.
.PHONY: do-gds-blocks
do-gds-blocks:
	mkdir -p $(LOG_DIR)
	($(TIME_CMD) $(STDBUF_CMD) $(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" \
	  -rd seal_file="$(SEAL_GDSOAS)" \
	  -rd out_file=$(GDS_MERGED_FILE) \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(CORE_FLOW)/gds_merge.py) 2>&1 | tee $(abspath $(LOG_DIR)/6_1_merge.log)
	cp $(GDS_MERGED_FILE) $(GDS_FINAL_FILE)
