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
# an inverter in place of hold_a, and swap puts the synchronizer's stages in the wrong order.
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
  for {set column 0} {$column < 6} {incr column} {
    lappend chain1 [list f1_$column [expr {10 + 3 * $column}] 14 [expr {$column % 2}]]
  }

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
  wire f1_5_q hold_d/A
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
set crossed0 [lindex [leaf_order_measure [[$block findInst scan_in0_buffer] findITerm Y] \
  [[$block findInst scan_out0_buffer] findITerm A] [lmap name $chain0 {$block findInst $name}]] 0]
expect lengths {[llength $chain0] == 16 && [llength $chain1] == 6} "[llength $chain0] and [llength $chain1] flops"
expect leaves {$crossed0 <= 2} "chain 0 crosses leaves $crossed0 times, 15 before"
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
proc break_link {args} {
  set block [ord::get_db_block]
  [[$block findInst f0_3_3] findITerm SI] connect [[[$block findInst f1_2] findITerm QN] getNet]
}
trace add execution proc leave {apply {{command args} {
  if {[lindex $command 1] eq "leaf_order_check"} { trace add execution leaf_order_check enter break_link }
}}}
set result [run_script]
expect broken_link {[string match "error: *chain check failed*" $result]} $result

if {$failures} {
  puts "scan order test: FAIL, $failures cases"
  exit 1
}
puts "scan order test: PASS"
