# After global route

# Report hold by path class on the global routes
# The stage reads the tree step's written constraints, which leave out the clock arrival
# procedures of the level's own file, so that file is read again as the tree step read it.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
source [file join [file dirname [info script]] hold_classes.tcl]
hold_classes "global route" $::env(REPORTS_DIR)/5_1_hold_classes.tsv
