# Clock insertion by gate level

# Usage: in an ORFS run session of a level with one corner, CHECK_ODB the database, INSERTION_SDC_FILE
# the level's functional constraints and INSERTION_LABEL a tag for the summary lines. The routed
# database is read with its SPEF, any other with the tree step's repair estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) [file rootname $::env(CHECK_ODB)].sdc
set label $::env(INSERTION_LABEL)
set corner [lindex $::env(CORNERS) 0]

# Load the parasitics
if {[file tail $::env(CHECK_ODB)] eq "6_final.odb"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  if {[info exists ::env(TREE_REPAIR_CLOCK_RC)] && $::env(TREE_REPAIR_CLOCK_RC) ne ""} {
    set_wire_rc -clock {*}$::env(TREE_REPAIR_CLOCK_RC)
  }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max

proc level_is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Name the gate level above a clock pin: the trunk, a lane's gate, a group's gate or the packer's
proc level_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq {}} { return trunk }
    set inst [$driver getInst]
    if {[level_is_gate $inst]} {
      set name [$inst getName]
      if {[string match *u_clock_gate* $name]} { return lane }
      if {[string match *g_lane* $name]} { return group }
      if {[string match *u_spike_packer* $name]} { return packer }
      return gate
    }
    set net NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set net [$candidate getNet]
      }
    }
  }
  return trunk
}

# Collect arrivals by level, and the gates' own clock pins
set times [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set kind [expr {[string match fake* [[$inst getMaster] getName]] ? "memories" : "blocks"}]
  } elseif {[level_is_gate $inst]} {
    continue
  } else {
    set kind [level_of $iterm]
  }
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {name time} $corners { dict lappend times $kind [expr {$time * 1e12}] }
  }
}

# Add the gates' clock pins, which are not register clock pins
foreach inst [[ord::get_db_block] getInsts] {
  if {![level_is_gate $inst]} continue
  set iterm [$inst findITerm CLK]
  set kind "gates_[level_of $iterm]"
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {name time} $corners { dict lappend times $kind [expr {$time * 1e12}] }
    }
  }
}

# Report each level
set out [open $::env(INSERTION_TABLE) w]
puts $out "level\tpins\tmin\tmean\tmax"
dict for {kind values} $times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%s\t%d\t%.1f\t%.1f\t%.1f" $kind [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $out $line
  puts [format "insertion %-14s %-6s %-10s pins %5d min %6.1f mean %6.1f max %6.1f ps" $label $corner $kind \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $out
