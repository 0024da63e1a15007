# Scan chain ends, on a toy database

set here [file dirname [file normalize [info script]]]
set stitch_script [file join $here .. .. flow common scan_stitch.tcl]
set order_script [file join $here .. .. flow common scan_leaf_order.tcl]
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef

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

# Make a port with its pin on the west edge at height y
proc port {name direction y} {
  set bterm [odb::dbBTerm_create [wire $name] $name]
  $bterm setIoType $direction
  set pin [odb::dbBPin_create $bterm]
  set layer [[[ord::get_db] getTech] findLayer M4]
  odb::dbBox_create $pin $layer 0 [ord::microns_to_dbu [expr {$y - 0.1}]] [ord::microns_to_dbu 0.1] \
    [ord::microns_to_dbu [expr {$y + 0.1}]]
  $pin setPlacementStatus PLACED
  return $bterm
}

# Build the toy: two chains of twelve flops in a core of 60 by 30 um, and a synchronizer in chain 1
# The stitch walks each chain east along its lower row and back west along its upper row. Chain 0's
# walk would end on f0_0_1, which drives the output pin_data and an inverter, and f0_2_0 and f0_4_1
# drive a single inverter. Chain 1's walk would end on the synchronizer, whose first stage drives
# only its second stage and lies nearest scan_out[1], and f1_0_1 and f1_3_0 drive a single
# inverter. Every other flop drives two. The loaded variant puts f1_0_1 on the output pin_flag
# and gives f1_3_0 a second inverter.
proc build_toy {variant} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} { odb::dbChip_destroy [$db getChip] }
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] toy]
  set area [odb::Rect]
  $area init 0 0 [ord::microns_to_dbu 60] [ord::microns_to_dbu 30]
  $block setDieArea $area
  $block setCoreArea $area

  port clk INPUT 28
  port pin_data OUTPUT 12
  port pin_flag OUTPUT 26
  foreach index {0 1} base {4 18} {
    port scan_in\[$index\] INPUT $base
    port scan_out\[$index\] OUTPUT [expr {$base + 2}]
    cell scan_out${index}_tie TIELOx1 1 [expr {$base + 2}]
    wire scan_out\[$index\] scan_out${index}_tie/L
  }

  # Give each flop its loads
  set single {f0_0_1 f0_2_0 f0_4_1 f1_0_1 f1_3_0}
  if {$variant eq "loaded"} { set single {f0_0_1 f0_2_0 f0_4_1 f1_0_1} }
  set ported {f0_0_1 pin_data}
  if {$variant eq "loaded"} { lappend ported f1_0_1 pin_flag }
  foreach index {0 1} base {4 18} {
    for {set column 0} {$column < 6} {incr column} {
      for {set row 0} {$row < 2} {incr row} {
        set name f${index}_${column}_$row
        set x [expr {10 + 5 * $column}]
        set y [expr {$base + 4 * $row}]
        cell $name SDFHx1 $x $y
        wire clk $name/CLK
        set net [expr {[dict exists $ported $name] ? [dict get $ported $name] : "${name}_q"}]
        cell ${name}_load INVx1 [expr {$x + 2}] $y
        wire $net $name/QN ${name}_load/A
        if {$name ni $single} {
          cell ${name}_load2 INVx1 [expr {$x + 2}] [expr {$y + 1}]
          wire $net ${name}_load2/A
        }
      }
    }
  }

  # Add the synchronizer beside scan_out[1]
  cell u_sync/stage1 SDFHx1 4 22
  cell u_sync/stage2 SDFHx1 4 26
  wire clk u_sync/stage1/CLK u_sync/stage2/CLK
  wire u_sync/stage1_q u_sync/stage1/QN u_sync/stage2/D
  cell u_sync/load INVx1 7 26
  cell u_sync/load2 INVx1 7 27
  wire u_sync/stage2_q u_sync/stage2/QN u_sync/load/A u_sync/load2/A
}

set failures 0
proc expect {case condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "scan stitch test: $case: pass ($detail)"
  } else {
    puts "scan stitch test: $case: FAIL ($detail)"
    incr failures
  }
}

proc run_script {script} {
  if {[catch {uplevel #0 [list source $script]} message]} { return "error: $message" }
  return ok
}

proc loads {inst} {
  set net [[[ord::get_db_block] findInst $inst] findITerm QN]
  set net [$net getNet]
  if {$net eq "NULL"} { return {} }
  set names [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return [lsort $names]
}

# Trace a chain from its scan_in buffer to the scan_out buffer
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[[$block findInst scan_in${index}_buffer] findITerm Y] getNet]
  set names {}
  for {set step 0} {$step < 100} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      if {[[$iterm getInst] getName] eq "scan_out${index}_buffer"} { return $names }
    }
    if {$next eq "NULL"} break
    lappend names [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  return [concat $names broken]
}

# Find where the stitch's walk alone would end each chain
build_toy plain
set ::env(SCAN_CHAINS) {}
set result [run_script $stitch_script]
set walk_ends {}
foreach pattern {{^f0_} {^(f1_|u_sync/)}} {
  set units {}
  foreach unit [scan_units [dict get $domains clk]] {
    if {[regexp $pattern [[lindex $unit 0 0] getName]]} { lappend units $unit }
  }
  lappend walk_ends [lmap inst [lindex [scan_walk $units 0] end 0] {$inst getName}]
}
expect walk_end {$result eq "ok" && $walk_ends eq {f0_0_1 {u_sync/stage1 u_sync/stage2}}
  && [loads f0_0_1] eq "f0_0_1_load/A pin_data" && [loads u_sync/stage1] eq "u_sync/stage2/D"} \
  "$result, the walks end on [join $walk_ends " and "], f0_0_1 drives [loads f0_0_1],\
  u_sync/stage1 drives [loads u_sync/stage1]"

# Stitch the toy
build_toy plain
set ::env(SCAN_CHAINS) {0:clk 1:clk}
set result [run_script $stitch_script]
expect stitch {$result eq "ok"} $result
set chain0 [trace_chain 0]
set chain1 [trace_chain 1]
set all [lsort -unique [concat $chain0 $chain1]]
expect lengths {[llength $chain0] == 12 && [llength $chain1] == 14 && [llength $all] == 26} \
  "[llength $chain0] and [llength $chain1] flops, [llength $all] of them distinct"
set end0 [lindex $chain0 end]
set end1 [lindex $chain1 end]
expect port_end {$end0 eq "f0_2_0" && [loads $end0] eq "f0_2_0_load/A scan_out0_buffer/A"} \
  "chain 0 ends on $end0, which drives [loads $end0]"
expect synchronizer_end {$end1 eq "f1_0_1" && [loads $end1] eq "f1_0_1_load/A scan_out1_buffer/A"} \
  "chain 1 ends on $end1, which drives [loads $end1]"
set place [lsearch $chain1 u_sync/stage1]
expect synchronizer {[lindex $chain1 [expr {$place + 1}]] eq "u_sync/stage2"
  && [loads u_sync/stage1] eq "u_sync/stage2/D u_sync/stage2/SI"} \
  "u_sync/stage1 at place $place, ahead of [lindex $chain1 [expr {$place + 1}]]"
expect walk_neighbours {[lsearch $chain0 f0_1_0] + 1 == [lsearch $chain0 f0_3_0]} \
  "f0_1_0 at place [lsearch $chain0 f0_1_0], f0_3_0 at place [lsearch $chain0 f0_3_0]"

# Keep the ends through the leaf order
set ::env(SCAN_LEAF_ORDER) 1
set result [run_script $order_script]
set chain0 [trace_chain 0]
set chain1 [trace_chain 1]
expect leaf_order {$result eq "ok" && [lindex $chain0 end] eq "f0_2_0" && [lindex $chain1 end] eq "f1_0_1"
  && [loads f0_2_0] eq "f0_2_0_load/A scan_out0_buffer/A"
  && [loads f1_0_1] eq "f1_0_1_load/A scan_out1_buffer/A"} \
  "$result, the chains end on [lindex $chain0 end] and [lindex $chain1 end]"

# Stop when every flop of a chain drives a port or two pins
build_toy loaded
set result [run_script $stitch_script]
if {[string match "error: *every flop of chain 1 drives a port or more than one functional pin*" $result]} {
  puts "scan stitch test: loaded: FAIL, as expected ($result)"
} else {
  puts "scan stitch test: loaded: no failure, but one was expected ($result)"
  incr failures
}

if {$failures} {
  puts "scan stitch test: FAIL, $failures cases"
  exit 1
}
puts "scan stitch test: PASS"
