# Clock tree hook of the top
# The common hook serves both calls. On the second, after the tree is built, the top's own steps
# regroup the register leaves, set the trunk to the clusters' registers and delay early leaves,
# so that the memory buffers and the repair see the final tree.
if {[info exists ::tree_memory_clocks]} {
  source [file join [file dirname [info script]] tree_top.tcl]
}
source [file join $::env(COMMON_FLOW_DIR) cts_hook.tcl]
