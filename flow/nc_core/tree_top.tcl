# Top clock tree steps

# Three steps run after the stock builder and before the common hook's memory buffers and repair.
#
# Leaves. At the top the builder's register groups are not held to their diameter where registers
# stand apart: in release 1.2's first build one leaf served 20 registers across 137 um, and leaves
# below the ingress gates stood up to 53 um from their registers, so that 29 clock pins passed 60 ps
# of slew at the typical corner. Each leaf net that a buffer drives is cut into groups of at most
# TREE_LEAF_DIAMETER um (half perimeter), and where a net spans more than that or a group lies more
# than TREE_LEAF_REACH um from the buffer, each group gets a tree buffer of its own at its centre.
#
# Blocks. The builder hangs the clusters' clock pins on the main tree with 3,908 of the top's
# registers, and in that build left the top's registers about 120 ps after the clusters' registers
# at the slow corner, so that flat timing, whose port budgets count from the mean over every
# register of the die, failed hold at the input ports by up to 32.88 ps. Each cluster's pin gets
# tree buffers in series ahead of it until its registers, taken as the pin's arrival plus the
# middle of its view's minimum and maximum clock tree path, meet the mean of the top's registers.
#
# Early leaves. Each leaf whose registers' mean lies more than half a buffer before its clock's
# mean gets tree buffers in series ahead of it, since the top's port registers must stand within
# 49 ps of that mean. Late leaves are left as they are. Each clock is measured on its own.
#
# Arrivals are the slow corner's, midway between early and late as the port budgets read them,
# on the tree's M5 wire estimate.

set leaf_diameter [expr {$::env(TREE_LEAF_DIAMETER) * 1000}]
set leaf_reach [expr {$::env(TREE_LEAF_REACH) * 1000}]
set leaf_buffer [lindex $::env(CTS_BUF_LIST) 0]

proc leaf_register {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && ![string match ICG* [$master getName]] && ![string match BUF* [$master getName]]
        && ![string match INV* [$master getName]]}
}

proc leaf_sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "tree leaves: no timing pin for [[$iterm getInst] getName]/$name"
}

proc leaf_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sweep the registers west to east, closing a group where the next would pass the diameter
proc leaf_groups {sinks diameter} {
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 1 $sinks] {
    lassign $entry iterm x y
    if {[llength $group]} {
      set xs [list $x {*}[lmap e $group {lindex $e 1}]]
      set ys [list $y {*}[lmap e $group {lindex $e 2}]]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $diameter} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $entry
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[leaf_register $iterm]} { lappend sinks [list $iterm {*}[leaf_center $iterm]] }
  }
  # Other loads, such as the builder's dummy loads, stay on the net
  if {$driver eq {} || ![llength $sinks]} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend leaf_nets [list $net $driver $sinks]
}

set count 0
set split 0
set moved 0
set removed 0
foreach entry $leaf_nets {
  lassign $entry net driver sinks
  set groups [leaf_groups $sinks $leaf_diameter]
  lassign [leaf_center $driver] driver_x driver_y
  set far 0
  foreach group $groups {
    set gx [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 2}]] / [llength $group]}]
    if {abs($gx - $driver_x) + abs($gy - $driver_y) > $leaf_reach} { set far 1 }
  }
  if {[llength $groups] == 1 && !$far} continue
  if {[llength $groups] > 1} { incr split } else { incr moved }

  # The group buffers take the leaf buffer's place on the net above it, so that the leaf keeps its
  # depth, unless a clock gate drives that net
  set upper {}
  set feed [[[$driver getInst] findITerm A] getNet]
  if {$feed ne "NULL"} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set upper $feed }
    }
    if {[llength [$feed getBTerms]]} { set upper $feed }
  }
  foreach group $groups {
    set gx [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap e $group {lindex $e 2}]] / [llength $group]}]
    set pins [lmap e $group {leaf_sta_pin [lindex $e 0]}]
    insert_buffer -buffer_cell $leaf_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]] \
      -buffer_name leaf_buf_$count -net_name leaf_net_$count
    set group_net [[lindex $group 0 0] getNet]
    $group_net setSigType CLOCK
    if {$upper ne {}} {
      foreach iterm [$group_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        $input disconnect
        $input connect $upper
      }
    }
    incr count
  }
  # A leaf buffer left without loads goes
  if {$upper ne {}} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} {
      set inst [$driver getInst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts "tree top leaves: [llength $leaf_nets] leaf nets, $split cut into groups, $moved brought to their registers, $count buffers added, $removed leaf buffers removed"

# Arrival at a pin on its own clock: {clock ps}
proc top_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners slow]} { return [list $clock [expr {[dict get $corners slow] * 1e12}]] }
  }
  return {}
}

# The registers' clock pins by clock, with their leaf nets
proc top_registers {} {
  report_worst_slack -max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$iterm getNet] eq "NULL"} continue
    set arrival [top_arrival $pin]
    if {$arrival eq {}} continue
    lassign $arrival clock time
    dict lappend found $clock [list $pin [[$iterm getNet] getName] $time]
  }
  return $found
}

proc top_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc top_summary {label registers} {
  dict for {clock entries} $registers {
    set times [lmap entry $entries {lindex $entry 2}]
    puts [format "tree top %-12s %-8s registers %5d min %6.1f mean %6.1f max %6.1f spread %5.1f ps" $label $clock \
      [llength $times] [tcl::mathfunc::min {*}$times] [top_mean $times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

# The middle of a block's clock tree path in its slow view, in ps
proc top_block_insertion {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *.lib $file]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "cell\\s*\\(\"?$master\"?\\)" $text]} continue
    if {![regexp "pin\\s*\\(\"?$pin\"?\\) \\x7b(.*?)\\n    \\x7d" $text -> body]} { error "tree top: no pin $pin in $file" }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;.*?cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> value]} {
        error "tree top: no $kind rise on $master/$pin in $file"
      }
      lappend values $value
    }
    return [top_mean $values]
  }
  error "tree top: no slow view of $master among SLOW_LIB_FILES"
}

proc top_sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "tree top: no timing pin for [[$iterm getInst] getName]/$name"
}

proc top_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return {}
}

proc top_only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return {} }
  return [lindex $loads 0]
}

proc top_is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set main_clock [get_name [lindex [all_clocks] 0]]
set registers [top_registers]
top_summary "before" $registers

# Blocks: each cluster's registers to the top's registers
# The delay of a tree buffer that drives a single buffer, from the tree as built
set step_values {}
foreach inst [$block getInsts] {
  if {![top_is_buffer $inst]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set load [top_only_load $output]
  if {$load eq {} || ![top_is_buffer [$load getInst]]} continue
  lassign [top_arrival [top_sta_pin [$inst findITerm A]]] clock before
  lassign [top_arrival [top_sta_pin [$inst findITerm Y]]] clock after
  lappend step_values [expr {$after - $before}]
}
if {![llength $step_values]} { error "tree top: no tree buffer that drives a single buffer" }
set step [lindex [lsort -real $step_values] [expr {[llength $step_values] / 2}]]
set main_mean [top_mean [lmap entry [dict get $registers $main_clock] {lindex $entry 2}]]
puts [format "tree top blocks: %s registers at %.1f ps, %s %.1f ps ahead of a single buffer" \
  $main_clock $main_mean $leaf_buffer $step]

set block_times {}
set delayed 0
foreach pass {1 2} {
  estimate_parasitics -placement
  report_worst_slack -max
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match $::env(TREE_DETACHED_MASTERS) [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [top_sta_pin $iterm]
      lassign [top_arrival $pin] clock time
      if {$clock ne $main_clock} continue
      set insertion [top_block_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
      set count [expr {int(round(($main_mean - $time - $insertion) / $step))}]
      puts [format "tree top blocks: pass %d, %s/%s at %.1f ps, view's insertion %.1f ps, registers at %.1f ps, %d buffers ahead" \
        $pass [$inst getName] [[$iterm getMTerm] getName] $time $insertion [expr {$time + $insertion}] [expr {max($count, 0)}]]
      if {$count < 1} continue
      set location [lmap v [[[top_driver [$iterm getNet]] getInst] getLocation] {ord::dbu_to_microns $v}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $leaf_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -location $location -buffer_name block_delay_$delayed -net_name block_delay_net_$delayed
        [$iterm getNet] setSigType CLOCK
        incr delayed
      }
    }
  }
}
puts "tree top blocks: $delayed buffers added"
detailed_placement
estimate_parasitics -placement
set registers [top_registers]

# Early leaves, each clock to its own mean
set delayed 0
dict for {clock entries} $registers {
  set target [top_mean [lmap entry $entries {lindex $entry 2}]]
  set leaves {}
  foreach entry $entries {
    lassign $entry pin net time
    dict lappend leaves $net [list $pin $time]
  }
  dict for {net pins} $leaves {
    set mean [top_mean [lmap entry $pins {lindex $entry 1}]]
    set count [expr {int(floor(($target - $mean + 0.3 * $step) / $step))}]
    if {$target - $mean < 0.5 * $step || $count < 1} continue
    set loads [lmap entry $pins {lindex $entry 0}]
    set driver [top_driver [[lindex [sta::sta_to_db_pin [lindex $loads 0]] 0] getNet]]
    set location [lmap v [[$driver getInst] getLocation] {ord::dbu_to_microns $v}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $leaf_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location $location -buffer_name early_buf_$delayed -net_name early_net_$delayed
      [[lindex [sta::sta_to_db_pin [lindex $loads 0]] 0] getNet] setSigType CLOCK
      incr delayed
    }
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts "tree top early leaves: $delayed buffers added"
top_summary "after" [top_registers]

# The latest leaves, for the record
set late {}
dict for {clock entries} [top_registers] {
  set target [top_mean [lmap entry $entries {lindex $entry 2}]]
  set leaves {}
  foreach entry $entries { dict lappend leaves [lindex $entry 1] [lindex $entry 2] }
  dict for {net times} $leaves {
    lappend late [list $clock $net [llength $times] [expr {[top_mean $times] - $target}]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 3 $late] 0 9] {
  lassign $entry clock net count offset
  set driver [top_driver [$block findNet $net]]
  puts [format "tree top late leaf: %s %s, %d registers, %+.1f ps from the mean, driven by %s" $clock $net $count \
    $offset [expr {$driver eq {} ? "a port" : [[$driver getInst] getName]}]]
}
