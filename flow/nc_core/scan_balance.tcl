# nc_core scan chain balance

# The top's flops on the clusters' clock are shared out as segments ahead of the cluster chains
# (scan_in[k] -> segment k -> the cluster's scan_in pin), and the rest form the top's own chain
# on that clock, so that all these chains come out equally long. Chains on other clocks are
# stitched by scan_stitch.tcl as before.
set own_chains $::env(SCAN_CHAINS)

# Load the stitching procedures and the flops by clock, with no chain stitched yet
set ::env(SCAN_CHAINS) {}
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set ::env(SCAN_CHAINS) $own_chains

# Count the cluster's scan flops in its netlist, beside its abstract
proc balance_block_flops {master} {
  set lef ""
  foreach path $::env(ADDITIONAL_LEFS) {
    if {[file tail $path] eq "$master.lef"} { set lef $path }
  }
  if {$lef eq ""} { error "scan balance: no $master.lef in ADDITIONAL_LEFS" }
  set netlist [file join [file dirname $lef] 6_final.v]
  if {![file exists $netlist]} { error "scan balance: no netlist $netlist" }
  set handle [open $netlist]
  set flops [regexp -all -line {^\s*SDF\w+\s} [read $handle]]
  close $handle
  if {!$flops} { error "scan balance: no scan flop in $netlist" }
  return $flops
}

# Trace a block's scan_in pin back through buffers to its top port
proc balance_pin_port {iterm} {
  set net [$iterm getNet]
  set buffers {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { return [list $index $buffers] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[llength [$net getITerms]] != 2} {
      error "scan balance: [$net getName] ahead of [[$iterm getInst] getName] has other loads"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  error "scan balance: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] comes from no scan_in port"
}

# Order units (name x y) by column bands toward the pin at pin_x, each band running north and
# south in turn, so that the last band ends at its north end beside the pin
proc balance_toward {units pin_x} {
  set pin_band [expr {int($pin_x / $::scan_band)}]
  set bands [lsort -unique [lmap unit $units {expr {int([lindex $unit 1] / $::scan_band)}}]]
  set bands [lsort -integer -decreasing -index 0 [lsort -integer -index 1 \
    [lmap band $bands {list [expr {abs($band - $pin_band)}] $band}]]]
  set last [expr {[llength $bands] - 1}]
  set rank {}
  foreach band $bands { dict set rank [lindex $band 1] [dict size $rank] }
  set entries {}
  foreach unit $units {
    set order [dict get $rank [expr {int([lindex $unit 1] / $::scan_band)}]]
    set north [expr {($last - $order) % 2 == 0}]
    lappend entries [list $order [expr {$north ? [lindex $unit 2] : -[lindex $unit 2]}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {lindex $entry 2}]
}

proc balance_flops {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 0]] }
  return $count
}

# Link units from a net through SI and QN, and return the last QN net
proc balance_link {net units} {
  foreach unit $units {
    foreach inst [lindex $unit 0] {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_out"]
        $output connect $net
      }
    }
  }
  return $net
}

# Find the cluster chains and their clock
set passes {}
set block_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {^scan_in\[\d+\]$}]
  if {![llength $pins]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL"} { error "scan balance: [$inst getName] has scan pins but no clk" }
  set clock [scan_clock_port $clock_pin]
  set master [[$inst getMaster] getName]
  if {![dict exists $block_flops $master]} {
    dict set block_flops $master [expr {double([balance_block_flops $master]) / [llength $pins]}]
    puts [format "Scan balance: %s chains of %.2f flops on average" $master [dict get $block_flops $master]]
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lassign [balance_pin_port $iterm] index buffers
    set box [$iterm getBBox]
    dict lappend passes $clock [list $index $iterm $buffers [expr {([$box xMin] + [$box xMax]) / 2}] \
      [dict get $block_flops $master]]
  }
}

# Split SCAN_CHAINS into the balanced clocks and the rest
set balanced {}
set plain {}
foreach entry $own_chains {
  lassign [split $entry :] index clock
  if {[dict exists $passes $clock]} {
    dict lappend balanced $clock $index
  } else {
    lappend plain $entry
  }
}
dict for {clock pass_list} $passes {
  if {![dict exists $balanced $clock]} { dict set balanced $clock {} }
}

dict for {clock indices} $balanced {
  if {![dict exists $domains $clock]} { error "scan balance: no scan flop on clock $clock" }
  if {![llength $indices]} { error "scan balance: no chain of the top's own on $clock in SCAN_CHAINS" }
  set units [lsort -real -index 1 [scan_units [dict get $domains $clock]]]
  set pass_list [lsort -real -index 3 [dict get $passes $clock]]
  set total [balance_flops $units]

  # Share out the flops so that every chain on this clock holds the same total
  set block_total 0.0
  foreach pass $pass_list { set block_total [expr {$block_total + [lindex $pass 4]}] }
  set chain_count [expr {[llength $pass_list] + [llength $indices]}]
  set target [expr {($total + $block_total) / $chain_count}]
  # A segment's share stays fractional, so that rounding it does not add a flop to every chain
  set share [expr {max(0.0, $target - $block_total / [llength $pass_list])}]

  # Take each cluster's segments from the units nearest its pins across the strip, west to east
  set free $units
  set by_block {}
  foreach pass $pass_list {
    dict lappend by_block [[[lindex $pass 1] getInst] getName] $pass
  }
  dict for {name block_passes} $by_block {
    set center 0.0
    foreach pass $block_passes { set center [expr {$center + [lindex $pass 3]}] }
    set center [expr {$center / [llength $block_passes]}]
    set wanted [expr {round($share * [llength $block_passes])}]
    set nearest [lsort -real -index 0 [lmap unit $free {list [expr {abs([lindex $unit 1] - $center)}] $unit}]]
    set taken {}
    set count 0
    set rest {}
    foreach entry $nearest {
      set unit [lindex $entry 1]
      if {$count < $wanted} {
        lappend taken $unit
        incr count [llength [lindex $unit 0]]
      } else {
        lappend rest $unit
      }
    }
    set free [lsort -real -index 1 $rest]
    set taken [lsort -real -index 1 $taken]

    # Cut the cluster's share into slabs across the strip, one a pin
    set position 0
    set slab 0
    set cut 0
    foreach pass $block_passes {
      lassign $pass index iterm buffers pin_x
      incr slab
      set units_in {}
      set limit [expr {$slab == [llength $block_passes] ? $wanted + 2 : round($slab * $share)}]
      while {$position < [llength $taken] && $cut < $limit} {
        set unit [lindex $taken $position]
        lappend units_in $unit
        incr cut [llength [lindex $unit 0]]
        incr position
      }

      # Free the pin from its port and buffers, then stitch the port through the segment to the pin
      $iterm disconnect
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
      }
      set net [scan_port_buffer scan_in $index ""]
      set walk [balance_toward $units_in $pin_x]
      set net [balance_link $net $walk]
      $iterm connect $net
      set length [balance_flops $units_in]
      set distance 0.0
      if {$length} {
        set last [lindex $walk end 0 end]
        lassign [scan_center $last] x y
        set box [$iterm getBBox]
        set distance [expr {(abs($x - $pin_x) + abs($y - [$box yMin])) / 1000.0}]
      }
      puts [format "Scan balance: chain %d on %s, %d flops ahead of %s/%s, last %.1f um from it" \
        $index $clock $length [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
    }
  }

  # Walk the rest out and back from the port edge, as the top's own chains
  set count [llength $indices]
  set rest_total [llength $free]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $rest_total / $count}]
    set last [expr {($stripe + 1) * $rest_total / $count - 1}]
    set index [lindex $indices $stripe]
    set group [lrange $free $first $last]
    set net [scan_port_buffer scan_in $index ""]
    set net [balance_link $net [scan_end_single_load [scan_walk $group $along] $index]]
    scan_port_buffer scan_out $index $net
    puts "Scan balance: chain $index on $clock, [balance_flops $group] flops of its own"
  }
}

# Stitch the chains of the other clocks
set ::env(SCAN_CHAINS) $plain
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set ::env(SCAN_CHAINS) $own_chains
