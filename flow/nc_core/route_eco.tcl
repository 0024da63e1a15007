# Routing ECO on the routed top
#
# The router's own check passed two M4 end-of-line keep-out violations on the top of release 1.2
# (run build14-1): a via of queue_read_data[62] stood 40 nm from the event queue memory's edge,
# and the router had patched its M4 pad out to the edge, between the pins of two unused outputs
# of the memory. Its check does not hold a routed net's line end against the pin of a net that has
# no wire. The full check, drt::check_drc over the whole die, finds them.
#
# The stage runs in three sessions, since the router keeps the design that a check has read and
# would route that copy, without the changes made since (runs eco15-2 and eco15-3):
# - find: the full check on 6_1_fill.odb, written to 6_route_eco_before.rpt. A violation between
#   two or more nets that lies within ROUTE_ECO_REACH of a macro pin of one of them is chosen.
# - repair: the routed nets of the chosen violations lose their wires, a routing blockage on the
#   violation's layer over its box grown by ROUTE_ECO_HALO, and one in front of each pin that no
#   wire reaches on each macro beside a violation, keep the router from the same shape, and the
#   router routes the nets again on the base's global routes, without the fill. The
#   blockages then go and the fill comes back, in 6_route_eco.odb.
# - judge: the full check on ROUTE_ECO_ODB (6_route_eco.odb). No chosen violation may be left,
#   and no violation that the first check did not find may come. Only then is 6_1_fill.odb
#   replaced. Judging the unrepaired 6_1_fill.odb is the check's own test, which must fail.
#
# The stage stops when a blockage would cover a pin of a net to be routed, when a net is left
# unrouted, or when the judge fails. With no violation chosen the database stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ROUTE_ECO_STEP)
if {$step ni {find repair judge}} { error "route ECO: unknown step $step" }
set odb [expr {$step eq "judge" ? $::env(ROUTE_ECO_ODB) : "6_1_fill.odb"}]
load_design $odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ROUTE_ECO_HALO) * $dbu)}]
set reach [expr {round($::env(ROUTE_ECO_REACH) * $dbu)}]
set reports $::env(REPORTS_DIR)

# Read a report of drt::check_drc: a list of {type layer {x0 y0 x1 y1} {net ...} other}, with
# coordinates in database units. A line that is not understood stops the stage.
proc read_markers {file} {
  global dbu
  set markers {}
  set fh [open $file]
  set lines [split [read $fh] \n]
  close $fh
  set i 0
  set n [llength $lines]
  while {$i < $n} {
    set line [string trim [lindex $lines $i]]
    incr i
    if {$line eq ""} continue
    if {![regexp {^violation type: (.+)$} $line -> type]} {
      error "route ECO: unparsed line in $file: $line"
    }
    set srcs [string trim [lindex $lines $i]]
    set bbox [string trim [lindex $lines [expr {$i + 1}]]]
    incr i 2
    if {![regexp {^srcs:(.*)$} $srcs -> sources]} { error "route ECO: no sources after '$line' in $file" }
    set pattern {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$}
    if {![regexp $pattern $bbox -> x0 y0 x1 y1 layer]} { error "route ECO: unparsed box '$bbox' in $file" }
    set nets {}
    set other {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        if {$name ni $nets} { lappend nets $name }
      } else {
        lappend other $source
      }
    }
    set box [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
    lappend markers [list $type $layer $box $nets $other]
  }
  return $markers
}

proc check_die {name} {
  global block reports
  set file $reports/6_route_eco_$name.rpt
  file delete -force $file
  drt::check_drc -output_file $file -marker_name route_eco_$name
  if {![file exists $file]} { error "route ECO: the check wrote no report $file" }
  set markers [read_markers $file]
  set category [$block findMarkerCategory route_eco_$name]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$count != [llength $markers]} {
    error "route ECO: $file holds [llength $markers] violations where the check counted $count"
  }
  puts "route ECO: check $name: [llength $markers] violations"
  return $markers
}

# The net named in a report, as the report escapes brackets
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "route ECO: no net $name" }
  return $net
}

proc grow {box d} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $d}] [expr {$y0 - $d}] [expr {$x1 + $d}] [expr {$y1 + $d}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Pin boxes of a net on macros, or on every instance
proc pin_boxes {net macros_only} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$macros_only && ![[$inst getMaster] isBlock]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  return $boxes
}

# Blockages in front of a macro's pins that no wire reaches, on the given layer: each pin box
# grown by ROUTE_ECO_HALO across the macro's edge that it lies on, and by the layer's width
# along it, so that no line end can stand between two such pins.
proc unused_pin_blockages {inst layer_name} {
  global halo
  set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
  set bbox [$inst getBBox]
  set blockages {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getWire] ne "NULL")} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne $layer_name} continue
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lassign $box x0 y0 x1 y1
      if {$x0 <= [$bbox xMin] || $x1 >= [$bbox xMax]} {
        set box [list [expr {$x0 - $halo}] [expr {$y0 - $width}] [expr {$x1 + $halo}] [expr {$y1 + $width}]]
      } elseif {$y0 <= [$bbox yMin] || $y1 >= [$bbox yMax]} {
        set box [list [expr {$x0 - $width}] [expr {$y0 - $halo}] [expr {$x1 + $width}] [expr {$y1 + $halo}]]
      } else {
        continue
      }
      lappend blockages [list $layer_name $box]
    }
  }
  return $blockages
}

proc marker_key {marker} {
  lassign $marker type layer box nets other
  return [list $type $layer $box [lsort $nets] [lsort $other]]
}

# A violation between nets beside a macro pin of one of them
proc selected {marker} {
  global reach
  lassign $marker type layer box nets
  if {[llength $nets] < 2} { return 0 }
  foreach name $nets {
    foreach pin [pin_boxes [find_net $name] 1] {
      if {[overlaps [grow $box $reach] [lindex $pin 1]]} { return 1 }
    }
  }
  return 0
}

proc chosen_markers {markers} {
  set chosen {}
  foreach marker $markers {
    if {[selected $marker]} { lappend chosen $marker }
  }
  return $chosen
}

if {$step eq "find"} {
  set before [check_die before]
  set chosen [chosen_markers $before]
  puts "route ECO: [llength $chosen] violations beside macro pins"
  foreach marker $chosen {
    puts "route ECO:   [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]: [join [lindex $marker 3] {, }]"
  }
  exit
}

set before [read_markers $reports/6_route_eco_before.rpt]
set chosen [chosen_markers $before]

if {$step eq "judge"} {
  set after [check_die after]
  set known {}
  foreach marker $before { dict set known [marker_key $marker] 1 }
  set new {}
  set left {}
  foreach marker $after {
    if {[selected $marker]} { lappend left $marker }
    if {![dict exists $known [marker_key $marker]]} { lappend new $marker }
  }
  foreach marker $left { puts "route ECO: left: $marker" }
  foreach marker $new { puts "route ECO: new: $marker" }
  if {[llength $left] || [llength $new]} {
    error "route ECO: [llength $left] violations left beside macro pins, [llength $new] new"
  }
  puts "route ECO: [llength $chosen] violations removed, none new; the full check finds [llength $after], against [llength $before] before"
  if {$odb ne "6_1_fill.odb"} {
    file copy -force $::env(RESULTS_DIR)/$odb $::env(RESULTS_DIR)/6_1_fill.odb
  }
  exit
}

# repair
if {![llength $chosen]} {
  puts "route ECO: no violation beside macro pins; nothing to route"
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_route_eco.odb
  exit
}

# The routed nets of the chosen violations, a blockage over each violation, and blockages in
# front of the unused pins of each macro beside one. Run eco15-5 blocked the violations' boxes
# alone, and the router made the same patch two pins lower, between the pins of
# queue_read_data[58] and [59].
set nets {}
set blockages {}
set macros {}
foreach marker $chosen {
  lassign $marker type layer box names
  foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[$pin_layer getName] eq $layer && [overlaps [grow $box $reach] $pin]} {
          dict set macros [list [$inst getName] $layer] $inst
        }
      }
    }
  }
  lappend blockages [list $layer [grow $box $halo]]
}
dict for {key inst} $macros {
  set pins [unused_pin_blockages $inst [lindex $key 1]]
  puts "route ECO: [llength $pins] unused pins of [lindex $key 0] on [lindex $key 1] blocked"
  lappend blockages {*}$pins
}
foreach blockage $blockages {
  lassign $blockage layer box
  dict for {name net} $nets {
    foreach pin [pin_boxes $net 0] {
      if {[lindex $pin 0] eq $layer && [overlaps $box [lindex $pin 1]]} {
        error "route ECO: the blockage $box on $layer covers a pin of $name"
      }
    }
  }
}
set made {}
foreach blockage $blockages {
  lassign $blockage layer box
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend made [odb::dbObstruction_create $block $tech_layer {*}$box]
  puts "route ECO: blockage on $layer at $box"
}
puts "route ECO: routing again [join [dict keys $nets] {, }]"

# Route them again on the base's global routes, without the fill, as the flow routes
remove_fillers
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)

# An ECO's detailed route can stop with DRT-1231 (a pin without access point) on a net that was
# not touched. The wires of every net named in the error are then destroyed and routing is run
# once more; a second stop ends the stage.
# The router's workers count about 476 M1 and M2 spacing violations on the reloaded routing that
# the full check does not show, and repair none of them in later iterations: 477 after the first
# iteration and 479 during the second (run eco15-4; 552 after each of the first two with the fill
# in place, run eco15-1). The router therefore stops after iteration ROUTE_ECO_END_ITER, counted
# from 0, and the judge's full check decides.
set route_args [list -output_drc $reports/6_route_eco_drc.rpt -droute_end_iter $::env(ROUTE_ECO_END_ITER) \
  -verbose 1]
utl::teeStringBegin
set code [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$code} {
  puts "route ECO: detailed route stopped: $message"
  set named {}
  foreach line [lsearch -all -inline [split $text \n] *DRT-1231*] {
    foreach word [regexp -all -inline {[^\s,'"]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
      if {$net ne "NULL" && ![$net isSpecial]} { dict set named [$net getName] $net }
    }
  }
  if {![dict size $named]} { error "route ECO: no net named in the router's stop: $message" }
  puts "route ECO: routing again the [dict size $named] nets named in the stop: [join [dict keys $named] {, }]"
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set nets $name $net
  }
  detailed_route {*}$route_args
}
foreach obstruction $made {
  odb::dbObstruction_destroy $obstruction
}
dict for {name net} $nets {
  if {[$net getWire] eq "NULL"} { error "route ECO: $name has no wire after routing" }
}
if {![design_is_routed]} { error "route ECO: the design has unrouted nets" }
filler_placement $::env(FILL_CELLS)
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_route_eco.odb
