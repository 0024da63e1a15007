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
  read_guides [live_guides $guides]
  global_route -start_incremental
}

# Copy a guide file without the nets that the patch removed, which global routing refuses (GRT-0234)
proc live_guides {guides} {
  global block
  set live [file rootname $guides]_live.guide
  set in [open $guides]
  set out [open $live w]
  set keep 1
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [string first " " $line] < 0} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
      if {!$keep} { incr dropped }
    }
    if {$keep} { puts $out $line }
  }
  close $in
  close $out
  puts "eco: guides of $dropped removed nets left out"
  return $live
}

# Route the nets whose pins changed, and those of resized or moved cells, since a resized cell
# changes its pin shapes. A Vt swap keeps them.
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
    lassign [dict get $before_cells $name] master x y
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && [list $x $y] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  return [dict values $changed]
}
# Reconnect a pin of each net inside the routing window, so that global routing builds it again
proc reconnect {nets} {
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
}
proc finish_routing {before_cells before_connections obstructions guides {also {}}} {
  set changed [changed_nets $before_cells $before_connections]
  foreach net $also {
    if {$net ni $changed} { lappend changed $net }
  }
  puts "eco: [llength $changed] nets to route"
  # Global routing routes the resizer's nets as it works, before the legalization moves their
  # cells, so every changed net is built again here.
  reconnect $changed
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  # Drop the guides of nets left with fewer than two pins, which the router refuses (DRT-0222,
  # runs ecohold-10 to -12). The source's guides still route the patched sign's buffers.
  set dropped 0
  foreach net [signal_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
  puts "eco: $dropped guides of nets with one pin dropped"
  write_guides $guides
  set end_iter [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${::step}_route_drc.rpt -droute_end_iter $end_iter -verbose 1
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  # Check that every net of two pins or more has a wire
  set unrouted {}
  foreach net [signal_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} { error "eco: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]" }
}

proc report_slack {stage} {
  global eco
  foreach corner $::env(CORNERS) {
    puts [format "$eco %-10s %-4s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %9.2f" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Extract the patched routing once the database is written
# The extraction rewrites the wires' order in the database, and the router of a later session on
# that database then broke the connectivity of nets that no step had touched (ports, scan inputs)
# and counted 676,363 violations (run ecohold-13, and 679,347 in ecohold-4), so the hold session
# reads the file.
proc extract_patched {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_patched.spef
}

if {$step eq "patch" && $::env(DESIGN_NAME) eq "nc_core"} {
  source [file dirname [info script]]/id_patch.tcl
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
  extract_patched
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
  # The leak register's flops give QN, so a leak of 15 is the AND of two NORs of their outputs.
  # The fire path runs from these flops through the decode and the sign's gate into the shifter,
  # and it had 10 ps of slack before the change: the decode is two single-stage gates, since one
  # OR4 for a lane (a NOR4 and an inverter, 11 loads) put 145 ps on it (run ecoroute-4).
  set vt $::env(ECO_VT)
  set decodes {}
  foreach slot $solution {
    set lane [dict get $slot lane]
    if {[dict exists $decodes $lane]} continue
    if {"false" in [dict get $slot leak_inverted] || 0 in [dict get $slot leak_inverted]} {
      error "eco: lane $lane: a leak flop gives Q"
    }
    set leak [lmap name [dict get $slot leak_nets] { find_object Net $name }]
    set halves {}
    foreach half {lo hi} pair {{0 1} {2 3}} {
      set net [new_net eco_lane${lane}_leak15_$half]
      dict set added [[new_cell NOR2x2_ASAP7_75t_$vt eco_lane${lane}_leak15_${half}_nor \
        [dict create A [lindex $leak [lindex $pair 0]] B [lindex $leak [lindex $pair 1]] Y $net]] getName] 1
      lappend halves $net
    }
    set not15 [new_net eco_lane${lane}_not_leak15]
    dict set added [[new_cell NAND2x2_ASAP7_75t_$vt eco_lane${lane}_not_leak15_nand \
      [dict create A [lindex $halves 0] B [lindex $halves 1] Y $not15]] getName] 1
    dict set decodes $lane [list {*}$halves $not15]
  }

  # Split a list of load pins, in order of place, into groups of at most the given size
  proc load_groups {loads size} {
    set placed {}
    foreach load $loads {
      lassign $load inst_name pin
      lassign [[find_object Inst $inst_name] getLocation] x y
      lappend placed [list $x $y $load]
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    set count [expr {([llength $placed] + $size - 1) / $size}]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * [llength $placed] / $count}]
      set last [expr {($i + 1) * [llength $placed] / $count - 1}]
      lappend groups [lmap item [lrange $placed $first $last] { lindex $item 2 }]
    }
    return $groups
  }

  # Gate the sign bit into the leak arithmetic, and mend the nets that the synthesis shared
  # The sign net is the sign flop's QN, so the gated sign is AOI21(lo, hi, QN) and its
  # complement AO21(lo, hi, QN): one gate from the decode, each driving at most four loads.
  foreach slot $solution {
    set lane [dict get $slot lane]
    set index [dict get $slot slot]
    set tag eco_lane${lane}_slot${index}
    lassign [dict get $decodes $lane] lo hi not15
    if {![dict get $slot sign_inverted]} { error "eco: $tag: the sign flop gives Q" }
    set sign [find_object Net [dict get $slot sign_net]]
    foreach positive {1 0} master [list AOI21x1_ASAP7_75t_$vt AO21x2_ASAP7_75t_$vt] suffix {gated gated_n} {
      set loads {}
      foreach load [dict get $slot gated] {
        if {([lindex $load 2] in {true 1}) == $positive} { lappend loads $load }
      }
      if {![llength $loads]} continue
      set group 0
      foreach part [load_groups $loads 4] {
        set net [new_net ${tag}_sign_${suffix}$group]
        dict set added [[new_cell $master ${tag}_sign_${suffix}${group}_[expr {$positive ? "aoi" : "ao"}] \
          [dict create A1 $lo A2 $hi B $sign Y $net]] getName] 1
        foreach load $part {
          lassign $load inst_name pin
          set iterm [[find_object Inst $inst_name] findITerm $pin]
          if {$iterm eq "NULL"} { error "eco: $tag: no pin $pin on $inst_name" }
          $iterm disconnect
          $iterm connect $net
        }
        incr group
      }
    }
    # Mark a kept sign, on every cycle where a pin reaches the spike mask and on fire cycles where
    # it reaches only the write data
    # Synthesis shares nets between the threshold test and the write mux, and the write mux also
    # carries the accumulate result: sign-off's equivalence check found write_data[47] of lanes 1
    # to 7 differing from the patched RTL with one plain mark on every load (run signoff-eco-1),
    # and the spike masks with one fire-qualified mark (run signoff-eco-2). The patch search gives
    # each load pin its mark. The sign and fire flops give QN, so a mark is NOR2(sign QN, not 15)
    # or NOR3(sign QN, not 15, fire QN), and its complement an OR2 or OR3.
    set fire_n [find_object Net [dict get $slot fire_net]]
    if {![dict get $slot fire_inverted]} { error "eco: $tag: the fire flop gives Q" }
    set marks {}
    foreach item [dict get $slot patch] {
      lassign $item name op loads
      foreach load $loads {
        set qualifier [lindex $load 2]
        if {$qualifier ni {plain fire}} { error "eco: $tag: unknown mark $qualifier" }
        set positive [expr {$op eq "and~" ? 0 : 1}]
        if {[dict exists $marks $qualifier,$positive]} continue
        set inputs [dict create A $sign B $not15]
        if {$qualifier eq "fire"} { dict set inputs C $fire_n }
        set size [expr {$qualifier eq "fire" ? 3 : 2}]
        set master [expr {$positive ? "NOR${size}x1_ASAP7_75t_$vt" : "OR${size}x2_ASAP7_75t_$vt"}]
        set net [new_net ${tag}_kept_${qualifier}[expr {$positive ? "" : "_n"}]]
        dict set inputs Y $net
        dict set added [[new_cell $master ${tag}_kept_${qualifier}[expr {$positive ? "_nor" : "_or"}] \
          $inputs] getName] 1
        dict set marks $qualifier,$positive $net
      }
    }
    # A mended net keeps its name with a suffix, one for each mark that its load pins take; its gate
    # is named apart from it, since an instance and a net of one name make the parasitics' node
    # names ambiguous (STA-1652).
    set count 0
    foreach item [dict get $slot patch] {
      lassign $item name op loads
      set old [find_object Net $name]
      set master [dict get [list or OR2x2_ASAP7_75t_$vt and~ AND2x2_ASAP7_75t_$vt xor XOR2x2_ASAP7_75t_$vt] $op]
      set positive [expr {$op eq "and~" ? 0 : 1}]
      foreach qualifier {plain fire} {
        set pins {}
        foreach load $loads {
          if {[lindex $load 2] eq $qualifier} { lappend pins [lrange $load 0 1] }
        }
        if {![llength $pins]} continue
        set net [new_net ${tag}_mend$count]
        set inst [new_cell $master ${tag}_mend${count}_[dict get {or or and~ and xor xor} $op] \
          [dict create A $old B [dict get $marks $qualifier,$positive] Y $net]]
        dict set added [$inst getName] 1
        foreach pin $pins {
          lassign $pin inst_name pin_name
          set iterm [[find_object Inst $inst_name] findITerm $pin_name]
          if {$iterm eq "NULL" || [$iterm getNet] ne $old} { error "eco: $tag: $inst_name/$pin_name is not on $name" }
          $iterm disconnect
          $iterm connect $net
        }
        incr count
      }
      # Every load of the net takes a mark: a load that the search did not see would keep the old value
      set left {}
      foreach iterm [$old getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![string match ${tag}_mend* $load]} { lappend left $load }
      }
      if {[llength $left] || [llength [$old getBTerms]]} { error "eco: $tag: $name keeps loads without a mark: $left" }
    }
  }
  puts "eco: [dict size $added] cells added"

  # Remove the sign's buffers and inverters whose every load is now gated
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[dict exists $added [$inst getName]] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      if {[llength [dict get $before_connections [$output getName]]] == 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  puts "eco: $removed buffers and inverters left without a load removed"

  # Place and legalize the new cells
  dict for {name _} $added { place_beside [$block findInst $name] }
  legalize_new $added

  # Route the changed nets
  set obstructions [block_unused_macro_pins]
  finish_routing $before_cells $before_connections $obstructions $::env(RESULTS_DIR)/6_eco_patched.guide
  orfs_write_db $::env(RESULTS_DIR)/6_eco_patched.odb
  extract_patched
  puts "eco: patched"
  exit
}

# Repair the patched database on its extraction
lassign [snapshot] before_cells before_connections
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_patched.spef
}
report_slack extracted

# Repair on the patch session's global routes, with the patch's nets routed again globally
# Global routing only knows the nets of the guides that it reads, so the patch session's guides are
# read: on the source's, the router left the patch's 236 nets without a wire (runs ecohold-14 and -16).
# Without global routing loaded, the resizer's callback into it crashes on the first resize (run
# ecohold-2), and with it loaded the resizer builds each net that it changes from its global route,
# which the patch session wrote to one pin of a leak flop's 13 (RSZ-0074, runs ecohold-1 and -7 to
# -9). A pin of every patch cell's net is therefore reconnected in the window, so that global
# routing builds the net, and the extraction is read again afterwards, since the rebuild estimated
# those nets anew and hid a miss of 20 ps (run ecohold-6).
open_routing $::env(RESULTS_DIR)/6_eco_patched.guide
set patch_nets {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set patch_nets [$net getName] $net }
  }
}
reconnect [dict values $patch_nets]
global_route -end_incremental
puts "eco: global routes of [dict size $patch_nets] patch nets built again"
global_route -start_incremental
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_patched.spef
}
report_slack reread
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_slack setup
set hold_worst [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) { worst_slack -corner $corner -min }]]
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_slack hold
} else {
  puts "eco: hold at least $::env(ECO_HOLD_MARGIN) ps at every corner, no hold repair"
}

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
# Legalize the new cells and those that changed footprint; a Vt swap stays where it is.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [footprint [lindex [dict get $before_cells $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    dict set added $name 1
  }
}
legalize_new $added
# The patch's nets are routed again too, on their new global routes
set also [dict values $patch_nets]
set obstructions [block_unused_macro_pins]
finish_routing $before_cells $before_connections $obstructions $::env(RESULTS_DIR)/6_eco_final.guide $also

# Fill the rows again and write the database
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: done"
