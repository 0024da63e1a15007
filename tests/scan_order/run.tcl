# Scan chain order by clock leaf, on a toy database

set script [file normalize [file join [file dirname [info script]] .. .. flow common scan_leaf_order.tcl]]
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]

proc cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc wire {name args} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  foreach pin $args {
    regexp {^(.*)/([^/]+)$} $pin -> inst term
    [[$block findInst $inst] findITerm $term] connect $net
  }
  return $net
}

proc port {name direction} {
  set bterm [odb::dbBTerm_create [wire $name] $name]
  $bterm setIoType $direction
  return $bterm
}

# Build the toy: two leaves in a checkerboard, so that every link of the stitched chains crosses
# Chain 0 runs up and down four columns of four flops, with a synchronizer at its sixth and seventh
# places, scan-only buffers on two links, and a buffer shared with a functional load on a third.
# Chain 1 runs along a row of six flops and ends through a scan-only buffer. A variant of inv puts
# an inverter in place of hold_a, swap puts the synchronizer's stages in the wrong order, and short
# leaves chain 1 with two flops. Each chain's first and last flop, which the order must keep, go to
# toy_ends.
proc build_toy {variant} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} { odb::dbChip_destroy [$db getChip] }
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] toy]

  port clk INPUT
  cell leaf_buf_0 BUFx12 2 10
  cell leaf_buf_1 BUFx12 4 10
  wire clk leaf_buf_0/A leaf_buf_1/A
  wire leaf_0 leaf_buf_0/Y
  wire leaf_1 leaf_buf_1/Y
  foreach index {0 1} {
    port scan_in\[$index\] INPUT
    port scan_out\[$index\] OUTPUT
    cell scan_in${index}_buffer BUFx4 0 [expr {$index * 10}]
    cell scan_out${index}_buffer BUFx4 1 [expr {$index * 10}]
    wire scan_in\[$index\] scan_in${index}_buffer/A
    wire scan_in${index}_buffered scan_in${index}_buffer/Y
    wire scan_out\[$index\] scan_out${index}_buffer/Y
  }

  set chain0 {}
  for {set column 0} {$column < 4} {incr column} {
    for {set step 0} {$step < 4} {incr step} {
      set row [expr {$column % 2 ? 3 - $step : $step}]
      lappend chain0 [list f0_${column}_$row [expr {10 + 3 * $column}] [expr {2 + 2 * $row}] \
        [expr {($column + $row) % 2}]]
    }
  }
  set first [expr {$variant eq "swap" ? "u_sync/stage2" : "u_sync/stage1"}]
  set second [expr {$variant eq "swap" ? "u_sync/stage1" : "u_sync/stage2"}]
  lset chain0 5 0 $first
  lset chain0 6 0 $second
  set chain1 {}
  set length [expr {$variant eq "short" ? 2 : 6}]
  for {set column 0} {$column < $length} {incr column} {
    lappend chain1 [list f1_$column [expr {10 + 3 * $column}] 14 [expr {$column % 2}]]
  }
  set ::toy_ends [dict create 0 [list [lindex $chain0 0 0] [lindex $chain0 end 0]] \
    1 [list [lindex $chain1 0 0] [lindex $chain1 end 0]]]

  foreach chain [list $chain0 $chain1] index {0 1} {
    set net scan_in${index}_buffered
    foreach flop $chain {
      lassign $flop name x y leaf
      cell $name SDFHx1 $x $y
      wire leaf_$leaf $name/CLK
      wire $net $name/SI
      set net ${name}_q
      wire $net $name/QN
    }
    wire $net scan_out${index}_buffer/A
  }
  wire u_sync/stage1_q u_sync/stage2/D

  # Scan-only buffers on f0_0_1 -> f0_0_2 (one, or an inverter) and f0_2_2 -> f0_2_3 (two)
  cell hold_a [expr {$variant eq "inv" ? "INVx2" : "BUFx2"}] 10 4
  [[$block findInst f0_0_2] findITerm SI] disconnect
  wire f0_0_1_q hold_a/A
  wire hold_a_y hold_a/Y f0_0_2/SI
  cell hold_b BUFx2 16 7
  cell hold_c BUFx2 16 8
  [[$block findInst f0_2_3] findITerm SI] disconnect
  wire f0_2_2_q hold_b/A
  wire hold_b_y hold_b/Y hold_c/A
  wire hold_c_y hold_c/Y f0_2_3/SI

  # A buffer on f0_2_0 -> f0_2_1 that also drives a gate
  cell shared_buf BUFx2 16 3
  cell logic_gate NAND2x1 17 3
  [[$block findInst f0_2_1] findITerm SI] disconnect
  wire f0_2_0_q shared_buf/A
  wire shared_y shared_buf/Y f0_2_1/SI logic_gate/A

  # Chain 1 ends through a scan-only buffer
  cell hold_d BUFx2 26 14
  [[$block findInst scan_out1_buffer] findITerm A] disconnect
  wire f1_[expr {$length - 1}]_q hold_d/A
  wire hold_d_y hold_d/Y scan_out1_buffer/A
}

proc chain_names {index} {
  set block [ord::get_db_block]
  set names {}
  foreach segment [leaf_order_segments] {
    if {[[[lindex $segment 0] getInst] getName] eq "scan_in${index}_buffer"} {
      set names [lmap inst [lindex $segment 2] {$inst getName}]
    }
  }
  return $names
}

set failures 0
proc expect {case condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "scan order test: $case: pass ($detail)"
  } else {
    puts "scan order test: $case: FAIL ($detail)"
    incr failures
  }
}

# Expect a case to fail
proc expect_failure {case condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "scan order test: $case: pass, but a failure was expected ($detail)"
    incr failures
  } else {
    puts "scan order test: $case: FAIL, as expected ($detail)"
  }
}

# List the chains whose first or last flop differs from the toy's
proc moved_ends {} {
  set moved {}
  dict for {index ends} $::toy_ends {
    set names [chain_names $index]
    set got [list [lindex $names 0] [lindex $names end]]
    if {$got ne $ends} { lappend moved "chain $index runs from [join $got { to }], not [join $ends { to }]" }
  }
  return $moved
}

proc ends_detail {moved} {
  if {[llength $moved]} { return [join $moved ", "] }
  return "every chain keeps its first and last flop"
}

# Swap a chain's last two flops, each taking the other's nets
proc swap_last {index} {
  set block [ord::get_db_block]
  set names [chain_names $index]
  set ahead [$block findInst [lindex $names end-1]]
  set last [$block findInst [lindex $names end]]
  set feed [[$ahead findITerm SI] getNet]
  set link [[$last findITerm SI] getNet]
  set ahead_out [[$ahead findITerm QN] getNet]
  set last_out [[$last findITerm QN] getNet]
  foreach {inst pin net} [list $last SI $feed $ahead SI $link $ahead QN $last_out $last QN $ahead_out] {
    [$inst findITerm $pin] connect $net
  }
}

proc run_script {} {
  if {[catch {uplevel #0 [list source $::script]} message]} { return "error: $message" }
  return ok
}

# Skip when the variable is absent
build_toy plain
unset -nocomplain ::env(SCAN_LEAF_ORDER)
set result [run_script]
expect skip {$result eq "ok" && [[ord::get_db_block] findInst hold_a] ne "NULL"} $result

# Order the toy
set ::env(SCAN_LEAF_ORDER) 1
set result [run_script]
expect order {$result eq "ok"} $result
set block [ord::get_db_block]
set chain0 [chain_names 0]
set chain1 [chain_names 1]
set crossed {}
foreach index {0 1} names [list $chain0 $chain1] {
  lappend crossed [lindex [leaf_order_measure [[$block findInst scan_in${index}_buffer] findITerm Y] \
    [[$block findInst scan_out${index}_buffer] findITerm A] [lmap name $names {$block findInst $name}]] 0]
}
lassign $crossed crossed0 crossed1
expect lengths {[llength $chain0] == 16 && [llength $chain1] == 6} "[llength $chain0] and [llength $chain1] flops"

# Check the crossings against the least the kept flops allow
# Chain 0 runs from a flop of leaf 0 to one of leaf 1, and its synchronizer crosses from leaf 1 to
# leaf 0, so it crosses at least three times. Chain 1 can cross once.
expect leaves {$crossed0 <= 3 && $crossed1 <= 1} "chains 0 and 1 cross leaves $crossed0 and $crossed1 times, 15 and 5 before"
set moved [moved_ends]
expect ends {![llength $moved]} [ends_detail $moved]
set stage [lsearch $chain0 u_sync/stage1]
expect synchronizer {[lindex $chain0 [expr {$stage + 1}]] eq "u_sync/stage2"} "stage1 at place $stage"
set gone [lmap name {hold_a hold_b hold_c hold_d} {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set kept_links 0
foreach {buffer from to} {hold_a f0_0_1 f0_0_2 hold_b f0_2_2 f0_2_3 hold_d f1_5 end} {
  if {$buffer ni $gone} {
    set position [lsearch $chain0 $from]
    set names $chain0
    if {$position < 0} { set names $chain1 ; set position [lsearch $chain1 $from] }
    set next [lindex $names [expr {$position + 1}]]
    if {$next eq "" && $to eq "end" || $next eq $to} { incr kept_links }
  }
}
expect buffers {[llength $gone] + $kept_links == 4 && [llength $gone] > 0} "removed: $gone"
set shared [$block findInst shared_buf]
set loads {}
if {$shared ne "NULL"} {
  set loads [lmap iterm [[[$shared findITerm Y] getNet] getITerms] {[$iterm getInst] getName}]
}
expect shared {"logic_gate" in $loads} "shared_buf drives $loads"

# Catch a last flop moved after the order
swap_last 1
set moved [moved_ends]
expect_failure ends_swapped {![llength $moved]} [ends_detail $moved]

# Leave a chain of two flops as it is
build_toy short
set result [run_script]
set chain1 [chain_names 1]
expect short {$result eq "ok" && $chain1 eq {f1_0 f1_1} && [[ord::get_db_block] findInst hold_d] ne "NULL"} \
  "$result, chain 1 is $chain1"

# Stop at an inverter on a scan-only path, with the chains untouched
proc scan_inputs {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL"} { lappend nets [$inst getName] [[$iterm getNet] getName] }
  }
  return $nets
}
build_toy inv
set before [scan_inputs]
set result [run_script]
expect inverter {[string match "error: *inverter hold_a*" $result] && [scan_inputs] eq $before} $result

# Stop when a synchronizer's second stage runs ahead of its first
build_toy swap
set result [run_script]
expect synchronizer_order {[string match "error: *stage1 is not directly ahead*" $result]} $result

# Stop when a link is broken just before the final check
build_toy plain
proc break_link {} {
  set block [ord::get_db_block]
  [[$block findInst f0_3_3] findITerm SI] connect [[[$block findInst f1_2] findITerm QN] getNet]
}
set before_check break_link
trace add execution proc leave {apply {{command args} {
  if {[lindex $command 1] eq "leaf_order_check"} {
    trace add execution leaf_order_check enter {apply {args { {*}$::before_check }}}
  }
}}}
set result [run_script]
expect broken_link {[string match "error: *chain check failed*" $result]} $result

# Stop when a last flop moves just before the final check
build_toy plain
set before_check {swap_last 1}
set result [run_script]
expect moved_end {[string match "error: *chain check failed, the segment from scan_in1_buffer/Y runs from f1_0 to*" $result]} \
  $result

if {$failures} {
  puts "scan order test: FAIL, $failures cases"
  exit 1
}
puts "scan order test: PASS"
