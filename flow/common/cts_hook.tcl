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

# Give each memory clock pin a buffer of its own
# A memory clock pin loads its buffer with 25 fF, so a buffer takes about 45 ps to drive it where a
# leaf takes 15 ps to drive its registers. Each pin's buffer therefore hangs on the deepest net of
# its branch, below the clock gate where there is one, from which it still clocks the memory no
# later than the registers of the nearest leaf. It stands beside that net's driver, so that the
# net carries no long stub, and drives the wire to the pin alone.
proc tree_feed_net {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "POWER"
          && [[$input getNet] getSigType] ne "GROUND"} {
        return [$input getNet]
      }
    }
  }
  return {}
}

proc tree_sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "no timing pin for [[$iterm getInst] getName]/$name"
}

# Latest arrival at a net's driver, or at its port
proc tree_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [tree_sta_pin $iterm] arrival_max_rise]
    }
  }
  return 0.0
}

proc tree_sink_arrival {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [get_property [tree_sta_pin $iterm] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Balance the groups of registers on the repair's estimate, then go back to the tree's own
if {[info exists ::env(TREE_BALANCE)] && $::env(TREE_BALANCE)} {
  set_wire_rc -clock {*}$::env(TREE_REPAIR_CLOCK_RC)
  set_wire_rc -signal {*}$::env(TREE_REPAIR_SIGNAL_RC)
  source [file join [file dirname [info script]] tree_balance.tcl]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(TREE_CLOCK_LAYER)
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set memory_delay 55.0
set feeds {}
foreach entry $::tree_memory_clocks {
  lassign $entry pin iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf and its registers' arrival
  set leaf $root
  set best_distance -1
  foreach candidate [tree_leaf_nets $root] {
    set location [tree_driver_location $candidate]
    if {$location eq {}} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set leaf $candidate
      set best_distance $distance
    }
  }
  set target [tree_sink_arrival $leaf]

  # Climb from the leaf's feed until the memory would be clocked in time
  set feed $leaf
  while {$feed ne $root} {
    set upper [tree_feed_net $feed]
    if {$upper eq {}} break
    set feed $upper
    if {[tree_net_arrival $feed] + $memory_delay <= $target} break
  }
  lappend feeds [list $pin $iterm $feed $target]
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::tree_memory_clocks {}
set count 0
foreach entry $feeds {
  lassign $entry pin iterm feed target
  set buffer [odb::dbInst_create $block $buffer_master "memory_clkbuf_$count"]
  set net [odb::dbNet_create $block "memory_clknet_$count"]
  $net setSigType CLOCK
  foreach mterm [$buffer_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { [$buffer findITerm [$mterm getName]] connect $feed }
    if {[$mterm getIoType] eq "OUTPUT"} { [$buffer findITerm [$mterm getName]] connect $net }
  }
  set location [tree_driver_location $feed]
  if {$location eq {}} {
    set box [$iterm getBBox]
    set location [list [$box xMin] [$box yMin]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  lappend ::tree_memory_clocks $pin
  puts [format "tree: memory pin %s/%s on %s, fed from %s (leaf registers at %.1f ps)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$feed getName] $target]
  incr count
}
detailed_placement
global_connect

# Give each hardened block's clock pin a buffer of its own
# The tree builder hangs blocks 100 um apart on one buffer, and the far pin's slow edge would run
# into the block's own tree, which its views time from a sharp one.
set block_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [[lindex [sta::sta_to_db_pin $pin] 0] getInst]
  if {[[$inst getMaster] isBlock] && $pin ni $::tree_memory_clocks} { lappend block_pins $pin }
}
if {[llength $block_pins]} { estimate_parasitics -placement }
set count 0
foreach pin $block_pins {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set outline [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap 3000
  set edges [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
    [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set x [expr {[$outline xMin] - $gap}] }
    1 { set x [expr {[$outline xMax] + $gap}] }
    2 { set y [expr {[$outline yMin] - $gap}] }
    3 { set y [expr {[$outline yMax] + $gap}] }
  }
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [get_nets -of_objects $pin] \
    -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name block_clkbuf_$count -net_name block_clknet_$count
  [$iterm getNet] setSigType CLOCK
  puts "tree: block pin [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  incr count
}
if {$count} {
  detailed_placement
  global_connect
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_leaf_order.tcl]

# Estimate wires for the repair as the routed level extracts them
# The tree is built and the memory buffers are placed on the M5 estimate. The repair then uses
# the level's fitted wire parasitics, where cts.mk gives them.
foreach {kind variable} {-clock TREE_REPAIR_CLOCK_RC -signal TREE_REPAIR_SIGNAL_RC} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set_wire_rc $kind {*}$::env($variable)
    puts "tree: repair estimates $kind wires with $::env($variable)"
  }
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

# Report hold by path class
source [file join [file dirname [info script]] hold_classes.tcl]
hold_classes tree $::env(REPORTS_DIR)/4_hold_classes.tsv
