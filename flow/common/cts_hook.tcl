# Clock tree hooks

# Find the memories' clock pins. Hardened blocks stay on the tree, which balances their own
# insertion delay from their timing views.
proc tree_memory_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![string match $::env(TREE_DETACHED_MASTERS) $master]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} { lappend found [list $pin [lindex [sta::sta_to_db_pin $pin] 0]] }
    }
  }
  return $found
}

# Collect the leaf nets below a net, stopping at clock gates
proc tree_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $current }
  }
  return $leaves
}

proc tree_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

# Clock latency at a group of pins
proc tree_report_latency {label pins} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
    }
  }
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock latency %-7s %-5s pins %5d min %7.1f mean %7.1f max %7.1f" $label $corner \
      [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

proc tree_report {stage} {
  puts "clock tree report: $stage"
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { lappend gates $pin }
    }
  }
  set memories $::tree_memory_clocks
  set blocks {}
  set flops {}
  foreach pin [all_registers -clock_pins] {
    if {$pin in $memories || $pin in $gates} continue
    if {[[[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock]} {
      lappend blocks $pin
    } else {
      lappend flops $pin
    }
  }

  # Time the graph first, since the latencies read its arrivals
  report_tns
  report_wns
  report_worst_slack -min
  report_worst_slack -max
  report_clock_skew
  tree_report_latency flops $flops
  tree_report_latency memories $memories
  tree_report_latency gates $gates
  if {[llength $blocks]} { tree_report_latency blocks $blocks }
  puts "instances [llength [[ord::get_db_block] getInsts]]"
}

# The same script is both hooks. Its first call detaches the memories and keeps their pins in a global,
# which marks the second call.
if {![info exists ::tree_memory_clocks]} {
  # Estimate clock wires on their own layer
  # The platform's clock estimate is 51 ohm/um, where M5 has 19.
  set_wire_rc -clock -layer $::env(TREE_CLOCK_LAYER)

  # Detach the memories' clock pins
  # The tree builder puts memories on a macro tree and delays every register branch to match it.
  set ::tree_memory_clocks {}
  foreach found [tree_memory_clock_pins] {
    lassign $found pin iterm
    lappend ::tree_memory_clocks [list $pin $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "tree: detached [llength $::tree_memory_clocks] memory clock pins"
  return
}

# Hang each memory on the nearest leaf of its own branch, below its clock gate where it has one
set detached $::tree_memory_clocks
set ::tree_memory_clocks {}
foreach entry $detached {
  lassign $entry pin iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance -1
  foreach leaf [tree_leaf_nets $root] {
    set location [tree_driver_location $leaf]
    if {$location eq {}} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend ::tree_memory_clocks $pin
  puts "tree: memory pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Count port budgets from the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
tree_report "after the tree, before repair"

# Repair and legalize
set before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
puts "tree: repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] instances"
tree_report "after repair"
