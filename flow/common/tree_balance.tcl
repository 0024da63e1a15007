# Clock tree balancing

# The tree builder hangs every clock gate on one tree with the trunk's registers, and balances a
# gate against the tree below it only by delay buffers on shared branches, so gated groups land up
# to 110 ps apart. This step brings every group of registers to one target, the mean arrival of
# all the registers, at the slow corner on the repair's wire estimate. An early group gets clock
# buffers in series ahead of it, and a late group is hung one branch higher in its own domain.
# It uses only the tree's buffer, since ICGx1 is the smallest gate and the delay cells are not
# used.

set ::balance_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::balance_count 0

proc balance_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc balance_is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return {}
}

# Slow-corner arrival in ps, midway between early and late as the port budgets read it
proc balance_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners slow]} { return [expr {[dict get $corners slow] * 1e12}] }
  }
  return {}
}

# Registers by domain (the gate above them, or trunk) and by leaf net
proc balance_groups {} {
  # Time the graph first, since the arrivals are read from its paths
  report_worst_slack -max
  set ::balance_leaf_pins [dict create]
  set groups [dict create]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [balance_is_gate $inst] || [$iterm getNet] eq "NULL"} continue
    set arrival [balance_arrival $pin]
    if {$arrival eq {}} continue
    set leaf [$iterm getNet]
    set net $leaf
    set domain trunk
    while {1} {
      set driver [balance_driver $net]
      if {$driver eq {}} break
      set upper [$driver getInst]
      if {[balance_is_gate $upper]} { set domain [$upper getName]; break }
      set input [balance_input $upper]
      if {$input eq {}} break
      set net [$input getNet]
    }
    dict lappend groups $domain $arrival
    dict lappend leaves [$leaf getName] $arrival
    dict lappend ::balance_leaf_pins [$leaf getName] $pin
  }
  return [list $groups $leaves]
}

proc balance_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc balance_summary {label groups} {
  set all {}
  dict for {domain values} $groups { lappend all {*}$values }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "tree balance %-8s registers %5d min %6.1f mean %6.1f max %6.1f spread %5.1f ps" \
    $label [llength $all] $low [balance_mean $all] $high [expr {$high - $low}]]
  return [balance_mean $all]
}

proc balance_sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "tree balance: no timing pin for [[$iterm getInst] getName]/$name"
}

proc balance_location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Find where a point should hang to come nearer the target
# A late point climbs the buffers above it, within its own domain, to the net that leaves it
# nearest the target, and an overshoot is made up with buffers in the next pass. An early one
# gets as many buffers as fit in its shift without passing the target.
proc balance_hook {iterm shift} {
  set net [$iterm getNet]
  if {$shift > 0} {
    return [list $net [expr {int(floor(($shift + 0.3 * $::balance_step) / $::balance_step))}]]
  }
  set start [balance_arrival [balance_sta_pin $iterm]]
  set best $net
  set best_error [expr {-$shift}]
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq {} || ![balance_is_buffer [$driver getInst]]} break
    set input [balance_input [$driver getInst]]
    set net [$input getNet]

    # Never load a gate's output with more, since ICGx1 is weak and would slow its whole group
    set upper [balance_driver $net]
    if {$upper eq {} || ![balance_is_buffer [$upper getInst]]} break
    set error [expr {abs(-$shift - ($start - [balance_arrival [balance_sta_pin $input]]))}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  list $best 0
}

# Measure the tree buffer's delay on the tree as built
proc balance_buffer_delay {{pattern *}} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::balance_buffer || ![string match $pattern [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set before [balance_arrival [balance_sta_pin [balance_input $inst]]]
    set after [balance_arrival [balance_sta_pin $output]]
    if {$before ne {} && $after ne {}} { lappend delays [expr {$after - $before}] }
  }
  set delays [lsort -real $delays]
  lindex $delays [expr {[llength $delays] / 2}]
}

# Remove buffers that drive nothing after a move
proc balance_prune {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![balance_is_buffer $inst]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Move each point of one kind towards the target
# A gate's point is its clock pin, and a leaf's point is the input of the buffer that drives it.
# Pins are moved in the database first and the parasitics estimated again, and the buffers go
# in after that, since the resizer works only on consistent parasitics.
proc balance_pass {kind target} {
  lassign [balance_groups] groups leaves
  balance_summary $kind $groups
  set block [ord::get_db_block]
  set points {}
  if {$kind eq "gates"} {
    dict for {domain values} $groups {
      if {$domain eq "trunk"} continue
      lappend points [[$block findInst $domain] findITerm CLK] [balance_mean $values]
    }
  } else {
    # A leaf that also clocks a gate is delayed for its registers alone, and never raised
    set leaf_delays {}
    dict for {name values} $leaves {
      set net [$block findNet $name]
      set shift [expr {$target - [balance_mean $values]}]
      set registers [dict get $::balance_leaf_pins $name]
      if {$shift >= 0.5 * $::balance_step} {
        set count [expr {int(floor(($shift + 0.3 * $::balance_step) / $::balance_step))}]
        if {$count} { lappend leaf_delays $registers $count [balance_location [[balance_driver $net] getInst]] }
        continue
      }
      set driver [balance_driver $net]
      if {$driver eq {} || ![balance_is_buffer [$driver getInst]]} continue
      if {[llength [$net getITerms]] - 1 > [llength $registers]} continue
      lappend points [balance_input [$driver getInst]] [balance_mean $values]
    }
  }

  set moves {}
  foreach {iterm mean} $points {
    if {abs($target - $mean) < 0.5 * $::balance_step} continue
    lappend moves $iterm {*}[balance_hook $iterm [expr {$target - $mean}]]
  }

  set raised 0
  foreach {iterm net count} $moves {
    if {$net eq [$iterm getNet]} continue
    $iterm disconnect
    $iterm connect $net
    incr raised
  }
  estimate_parasitics -placement

  set delayed 0
  if {$kind eq "leaves"} {
    foreach {registers count location} $leaf_delays {
      foreach unused [lrepeat $count {}] {
        insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects [lindex $registers 0]] \
          -load_pins $registers -location $location -buffer_name balance_buf_$::balance_count \
          -net_name balance_net_$::balance_count
        [[lindex [sta::sta_to_db_pin [lindex $registers 0]] 0] getNet] setSigType CLOCK
        incr ::balance_count
        incr delayed
      }
    }
  }
  foreach {iterm net count} $moves {
    set pin [balance_sta_pin $iterm]
    set location [balance_location [$iterm getInst]]
    foreach unused [lrepeat $count {}] {
      insert_buffer -buffer_cell $::balance_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name balance_buf_$::balance_count -net_name balance_net_$::balance_count
      [$iterm getNet] setSigType CLOCK
      incr ::balance_count
      incr delayed
    }
  }
  set pruned [balance_prune]
  estimate_parasitics -placement
  puts "tree balance $kind: [expr {[llength $moves] / 3}] points moved, $raised raised, $delayed buffers added, $pruned buffers removed"
}

# Report each group before and after
proc balance_table {file groups_before groups_after} {
  set out [open $file w]
  puts $out "group\tregisters\tmean_before\tmin_before\tmax_before\tmean_after\tmin_after\tmax_after"
  dict for {domain values} $groups_after {
    set before [expr {[dict exists $groups_before $domain] ? [dict get $groups_before $domain] : {0}}]
    puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $domain [llength $values] \
      [balance_mean $before] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
      [balance_mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  close $out
}

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [balance_groups] balance_before
set balance_target [balance_summary before $balance_before]
set ::balance_step [balance_buffer_delay]
puts [format "tree balance: %s delay %.1f ps on the tree's median branch" $::balance_buffer $::balance_step]
foreach kind {gates gates gates gates leaves leaves leaves leaves} {
  balance_pass $kind $balance_target

  # Use the delay of the buffers added so far, which each drive a single pin
  set measured [balance_buffer_delay balance_buf_*]
  if {$measured ne {}} { set ::balance_step $measured }
}
puts [format "tree balance: %s delay %.1f ps ahead of a single pin" $::balance_buffer $::balance_step]
lassign [balance_groups] balance_after
balance_summary after $balance_after
balance_table $::env(REPORTS_DIR)/4_tree_balance.tsv $balance_before $balance_after
puts "tree balance: $::balance_count buffers added in all"
