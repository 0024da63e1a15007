# After global route

# Repair slew and capacitance again after the stage's timing repair
# The stage repairs the design before its timing repair, which removes buffers. On the release
# 1.2 trial that left 99 loads of one lane's FIFO head pointer on a single BUFx5, at 348 ps of
# routed slew against 320 ps, and nothing repaired it afterwards.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report hold by path class on the global routes
# The stage reads the tree step's written constraints, which leave out the clock arrival
# procedures of the level's own file, so that file is read again as the tree step read it.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
source [file join [file dirname [info script]] hold_classes.tcl]
hold_classes "global route" $::env(REPORTS_DIR)/5_1_hold_classes.tsv
