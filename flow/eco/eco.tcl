# Leak-15 ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
package require json
set step $::env(ECO_STEP)
if {$step ni {patch hold}} { error "eco: unknown step $step" }
set eco $::env(FLOW_VARIANT)
set ::clock_tree_built 1
if {$step eq "patch"} {
  file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_eco_constraints.sdc
  load_design 6_eco_source.odb 6_eco_constraints.sdc
} else {
  load_design 6_eco_patched.odb 6_eco_constraints.sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Hold the clusters' ECO views at the top
if {[info exists ::env(ECO_BLOCK_LEFS)] && $::env(ECO_BLOCK_LEFS) ne ""} {
  source [file dirname [info script]]/../raise/block_views.tcl
  block_views_update $::env(ECO_BLOCK_LEFS)
}

# Find a net or instance by its name in the netlist that the patch was found on
proc unescaped {name} {
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  return $name
}
proc find_object {kind name} {
  global block
  set name [unescaped $name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "eco: no [string tolower $kind] $name"
}

proc signal_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend nets $net }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set connections {}
  foreach net [signal_nets] { dict set connections [$net getName] [net_pins $net] }
  return [list $cells $connections]
}

proc new_cell {master name pins} {
  global block
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} { error "eco: instance $name exists" }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect $net
  }
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}

# Move every load of a net but the given instance to another net
proc move_loads {from to except} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm getInst] eq $except || [$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {[llength [$from getBTerms]]} { error "eco: [$from getName] reaches a port" }
  return $moved
}

# Place a new cell at the middle of the cells that it connects
proc place_beside {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { error "eco: [$inst getName] has no placed neighbour" }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
proc legalize_new {names} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Block M4 in front of every macro pin that no wire reaches
# The router does not keep a routed line end away from a pin that has no wire, which left two
# end-of-line violations beside the top's event queue memory in release 1.2.
proc block_unused_macro_pins {} {
  global block
  set layer [[ord::get_db_tech] findLayer M4]
  set width [$layer getWidth]
  set halo [expr {round(0.064 * [$block getDbUnitsPerMicron])}]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net isSpecial] || [$net getWire] ne "NULL")} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        if {[$pin_layer getName] ne "M4"} continue
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        if {$x0 <= [$bbox xMin] || $x1 >= [$bbox xMax]} {
          lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $halo}] \
            [expr {$y0 - $width}] [expr {$x1 + $halo}] [expr {$y1 + $width}]]
        } elseif {$y0 <= [$bbox yMin] || $y1 >= [$bbox yMax]} {
          lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $width}] \
            [expr {$y0 - $halo}] [expr {$x1 + $width}] [expr {$y1 + $halo}]]
        }
      }
    }
  }
  puts "eco: [llength $obstructions] M4 blockages in front of macro pins without a net"
  return $obstructions
}

# Route the nets whose pins changed, on the source's global routes
# Open the routing for changes on the last global routes
# Global routing only follows the nets changed after -start_incremental, so every edit comes after.
#
# Drop the clock nets' non-default rules first. Their wires keep the double spacing that they
# were routed with, but on a reloaded routed database the router counts the rule against every
# rail and neighbour beside a clock net's pin access on M1 and M2, which no full check shows (476
# of the 479 violations of the top's routing ECO in run clean16-1). No clock net is routed again.
proc open_routing {guides} {
  global block
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rules taken off $cleared clock nets"
  source $::env(FASTROUTE_TCL)
  read_guides $guides
  global_route -start_incremental
}

# Route the nets whose pins changed, and those of resized cells, since a resized cell changes
# its pin shapes. A Vt swap keeps them.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
proc changed_nets {before_cells before_connections} {
  global block
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $before_connections $name] || [dict get $before_connections $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    if {[footprint [lindex [dict get $before_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  return [dict values $changed]
}
proc finish_routing {before_cells before_connections obstructions guides} {
  set changed [changed_nets $before_cells $before_connections]
  puts "eco: [llength $changed] nets to route"
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  write_guides $guides
  set end_iter [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${::step}_route_drc.rpt -droute_end_iter $end_iter -verbose 1
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  if {![design_is_routed]} { error "eco: the design has unrouted nets" }
}

proc report_slack {stage} {
  global eco
  foreach corner $::env(CORNERS) {
    puts [format "$eco %-10s %-4s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %9.2f" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Read 0x4E43_0101 from the ID register
# Bit 0 of the read register takes a 1 when every address bit and the write flag are low, which
# is the ID's read. Their flops give QN, so an AND of the fifteen outputs decodes it.
proc patch_id {} {
  global block
  set added {}
  set flop [find_object Inst "u_regport/read_hold\[0\]\$_DFF_P_"]
  set data [[$flop findITerm D] getNet]
  set inputs {}
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    lappend inputs [[[find_object Inst "u_regport/access_addr\[$bit\]\$_DFF_P_"] findITerm QN] getNet]
  }
  lappend inputs [[[find_object Inst "u_regport/access_we\$_DFF_P_"] findITerm QN] getNet]
  if {"NULL" in $inputs || $data eq "NULL"} { error "eco: a flop of the register port has no net" }
  set parts {}
  foreach group {0 1 2} {
    set net [new_net eco_id_read$group]
    set pins [dict create Y $net]
    foreach pin {A B C D E} index [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} [expr {5 * $group}] [expr {5 * $group + 4}]] {
      dict set pins $pin [lindex $inputs $index]
    }
    dict set added [[new_cell AND5x1_ASAP7_75t_R eco_id_read${group}_and $pins] getName] 1
    lappend parts $net
  }
  set read_id [new_net eco_id_read]
  dict set added [[new_cell AND3x1_ASAP7_75t_R eco_id_read_and \
    [dict create A [lindex $parts 0] B [lindex $parts 1] C [lindex $parts 2] Y $read_id]] getName] 1
  set mended [new_net eco_id_bit0]
  set inst [new_cell OR2x2_ASAP7_75t_R eco_id_bit0_or [dict create A $data B $read_id Y $mended]]
  dict set added [$inst getName] 1
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $mended
  return $added
}

if {$step eq "patch" && $::env(DESIGN_NAME) eq "nc_core"} {
  remove_fillers
  lassign [snapshot] before_cells before_connections
  open_routing $::env(RESULTS_DIR)/6_eco_source.guide
  set added [patch_id]
  puts "eco: [dict size $added] cells added"
  dict for {name _} $added { place_beside [$block findInst $name] }
  legalize_new $added
  set obstructions [block_unused_macro_pins]
  finish_routing $before_cells $before_connections $obstructions $::env(RESULTS_DIR)/6_eco_patched.guide
  orfs_write_db $::env(RESULTS_DIR)/6_eco_patched.odb
  puts "eco: patched"
  exit
}

if {$step eq "patch"} {
  remove_fillers
  lassign [snapshot] before_cells before_connections
  open_routing $::env(RESULTS_DIR)/6_eco_source.guide
  set fh [open $::env(ECO_PATCH)]
  set solution [json::json2dict [read $fh]]
  close $fh
  set added {}

  # Decode a leak of 15 in each lane
  # The leak register's flops give QN, so an OR of the four outputs is low at a leak of 15.
  set decodes {}
  foreach slot $solution {
    set lane [dict get $slot lane]
    if {[dict exists $decodes $lane]} continue
    if {"false" in [dict get $slot leak_inverted] || 0 in [dict get $slot leak_inverted]} {
      error "eco: lane $lane: a leak flop gives Q"
    }
    set leak [lmap name [dict get $slot leak_nets] { find_object Net $name }]
    set not15 [new_net eco_lane${lane}_not_leak15]
    dict set added [[new_cell OR4x2_ASAP7_75t_R eco_lane${lane}_not_leak15_or \
      [dict create A [lindex $leak 0] B [lindex $leak 1] C [lindex $leak 2] D [lindex $leak 3] Y $not15]] getName] 1
    dict set decodes $lane $not15
  }

  # Gate the sign bit into the leak arithmetic, and mend the nets that the synthesis shared
  foreach slot $solution {
    set lane [dict get $slot lane]
    set index [dict get $slot slot]
    set tag eco_lane${lane}_slot${index}
    set not15 [dict get $decodes $lane]
    if {![dict get $slot sign_inverted]} { error "eco: $tag: the sign flop gives Q" }
    set sign [find_object Net [dict get $slot sign_net]]
    set polarities [lmap load [dict get $slot gated] { lindex $load 2 }]
    # The gated sign is taken from the sign and the leak's decode, two gates from either flop.
    set positive [new_net ${tag}_sign]
    dict set added [[new_cell INVx2_ASAP7_75t_R ${tag}_sign_inv [dict create A $sign Y $positive]] getName] 1
    set gate_nets {}
    if {"true" in $polarities || 1 in $polarities} {
      set net [new_net ${tag}_sign_gated]
      dict set added [[new_cell AND2x2_ASAP7_75t_R ${tag}_sign_gated_and [dict create A $positive B $not15 Y $net]] getName] 1
      dict set gate_nets 1 $net
    }
    if {"false" in $polarities || 0 in $polarities} {
      set net [new_net ${tag}_sign_gated_n]
      dict set added [[new_cell NAND2x1_ASAP7_75t_R ${tag}_sign_gated_nand [dict create A $positive B $not15 Y $net]] getName] 1
      dict set gate_nets 0 $net
    }
    foreach load [dict get $slot gated] {
      lassign $load inst_name pin positive
      set iterm [[find_object Inst $inst_name] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $tag: no pin $pin on $inst_name" }
      $iterm disconnect
      $iterm connect [dict get $gate_nets [expr {$positive in {true 1}}]]
    }
    set ops [lmap item [dict get $slot patch] { lindex $item 1 }]
    set marks {}
    if {"or" in $ops || "xor" in $ops} {
      set net [new_net ${tag}_kept]
      dict set added [[new_cell NOR2x1_ASAP7_75t_R ${tag}_kept_nor [dict create A $sign B $not15 Y $net]] getName] 1
      dict set marks 1 $net
    }
    if {"and~" in $ops} {
      set net [new_net ${tag}_kept_n]
      dict set added [[new_cell OR2x2_ASAP7_75t_R ${tag}_kept_or [dict create A $sign B $not15 Y $net]] getName] 1
      dict set marks 0 $net
    }
    set count 0
    foreach item [dict get $slot patch] {
      lassign $item name op
      set old [find_object Net $name]
      set net [new_net ${tag}_mend$count]
      set master [dict get {or OR2x2_ASAP7_75t_R and~ AND2x2_ASAP7_75t_R xor XOR2x2_ASAP7_75t_R} $op]
      set mark [dict get $marks [expr {$op eq "and~" ? 0 : 1}]]
      set inst [new_cell $master ${tag}_mend$count [dict create A $old B $mark Y $net]]
      dict set added [$inst getName] 1
      move_loads $old $net $inst
      incr count
    }
  }
  puts "eco: [dict size $added] cells added"

  # Place and legalize the new cells
  dict for {name _} $added { place_beside [$block findInst $name] }
  legalize_new $added

  # Route the changed nets
  set obstructions [block_unused_macro_pins]
  finish_routing $before_cells $before_connections $obstructions $::env(RESULTS_DIR)/6_eco_patched.guide
  orfs_write_db $::env(RESULTS_DIR)/6_eco_patched.odb
  puts "eco: patched"
  exit
}

# Extract the patched database and repair hold on it
lassign [snapshot] before_cells before_connections
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_patched.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_patched.spef
}
report_slack extracted

# Repair on whole global routes of the patch's nets
# The resizer builds each net that it changes from its global route, and the patch session's
# guides give a leak flop's output a route to one pin of 13 (RSZ-0074). Each net of a patch cell
# is therefore reconnected inside the routing window, so that global routing builds it again,
# and the window is opened once more for the repair. Opening the routing only after the repair
# crashed the resizer in global routing's callback, and a dont_touch on the net stopped it at
# ODB-0373. Routing these guides in detail is still open: the rebuild also moved the guides of
# nets that the ECO did not change, and the router lost their pins (run ecohold-4).
open_routing $::env(RESULTS_DIR)/6_eco_patched.guide
set patch_nets {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set patch_nets [$net getName] $iterm }
  }
}
dict for {name iterm} $patch_nets {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
global_route -start_incremental
puts "eco: global routes of [dict size $patch_nets] patch nets built again"
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_slack setup
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack hold

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} { dict set added [$inst getName] 1 }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: [dict size $added] cells added and $resized resized by the repairs"
if {[dict size $added] || $resized} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set added $name 1
    }
  }
  legalize_new $added
  set obstructions [block_unused_macro_pins]
  finish_routing $before_cells $before_connections $obstructions $::env(RESULTS_DIR)/6_eco_final.guide
}

# Fill the rows again and write the database
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: done"
