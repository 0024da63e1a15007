# Hold by path class

# Usage: in an ORFS run session of a level, with CHECK_ODB the database to read and HOLD_PARASITICS
# one of placement (the tree step's repair estimate, or HOLD_CLOCK_RC and HOLD_SIGNAL_RC), global_route
# or spef (6_final.spef at each corner).
# The saved guides give no parasitics, so global_route routes the database again. HOLD_SDC_FILE is
# the level's functional constraints, HOLD_TABLE a file for one line an endpoint, and HOLD_LABEL
# tags the summary lines.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) [file rootname $::env(CHECK_ODB)].sdc
set label $::env(HOLD_LABEL)
set parasitics $::env(HOLD_PARASITICS)

# Load the parasitics of the stage
switch $parasitics {
  placement {
    if {[info exists ::env(HOLD_CLOCK_RC)]} {
      set_wire_rc -clock {*}$::env(HOLD_CLOCK_RC)
    } elseif {[info exists ::env(TREE_REPAIR_CLOCK_RC)] && $::env(TREE_REPAIR_CLOCK_RC) ne ""} {
      set_wire_rc -clock {*}$::env(TREE_REPAIR_CLOCK_RC)
    } else {
      set_wire_rc -clock -layer $::env(TREE_CLOCK_LAYER)
    }
    if {[info exists ::env(HOLD_SIGNAL_RC)]} {
      set_wire_rc -signal {*}$::env(HOLD_SIGNAL_RC)
    } elseif {[info exists ::env(TREE_REPAIR_SIGNAL_RC)] && $::env(TREE_REPAIR_SIGNAL_RC) ne ""} {
      set_wire_rc -signal {*}$::env(TREE_REPAIR_SIGNAL_RC)
    }
    estimate_parasitics -placement
  }
  global_route {
    source $::env(FASTROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default { error "hold classes: unknown HOLD_PARASITICS $parasitics" }
}

# Read the level's constraints again as the tree step does, with the port budgets from the tree
# The budgets take their reference register from the clock arrivals, so the parasitics come first.
# Read on unloaded wires, the register chosen for the top's mean arrival was 11.6 ps early on the
# routed database, and the port class read -9.04 ps where sign-off reads +2.60.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. flow common hold_classes.tcl]
hold_classes $label $::env(HOLD_TABLE)
