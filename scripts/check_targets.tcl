# Specification targets of one level

# Limits
set slvt_limit 28.0
set slvt_base_plan 10.0
set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_limit 1.2
set channel_limit 12.0

set level $::env(TARGET_LEVEL)
set only [expr {[info exists ::env(TARGET_ONLY)] ? $::env(TARGET_ONLY) : ""}]
set results {}

proc selected {target} {
  return [expr {$::only eq "" || $target in $::only}]
}

proc check {target condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  PASS  $target: $message"
    dict lappend ::results $target PASS
  } else {
    puts "  FAIL  $target: $message"
    dict lappend ::results $target FAIL
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc first {items} {
  return [expr {[llength $items] > 10 ? "[lrange $items 0 9] ..." : $items}]
}

# Run one target, and fail it when it cannot run
proc run_target {target title body} {
  if {![selected $target]} return
  puts "$title, $::level"
  if {[catch {uplevel #0 $body} message]} {
    puts "  FAIL  $target: could not run: $message"
    dict lappend ::results $target FAIL
  }
}

# Design
puts "Reading $::env(TARGET_ODB)"
if {![file exists $::env(TARGET_ODB)]} {
  puts "  FAIL  database: $::env(TARGET_ODB) does not exist"
  puts "$level targets: FAIL (no database)"
  exit 1
}
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $level} {
  puts "  FAIL  database: holds [$block getName], not $level"
  puts "$level targets: FAIL (wrong database)"
  exit 1
}

# Cell classes
# Fill and decap cells are CORE SPACER in the kit's LEF, and the tap cells CORE WELLTAP. They and
# the macros carry no logic, so they are left out of every cell count.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc cell_class {master} {
  if {[$master isBlock]} { return macro }
  if {[$master getType] in $::physical_types} { return physical }
  return logic
}

# SLVT share
run_target slvt "Threshold voltage mix" {
  set vt_count {L 0 R 0 SL 0}
  set left_out {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    if {$class ne "logic"} {
      dict incr left_out $class
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr vt_count $vt
  }
  set cells [tcl::mathop::+ {*}[dict values $vt_count]]
  puts [format "  %d standard cells of %s's own, without %d macros and %d fill, decap and tap cells" \
    $cells $level [expr {[dict exists $left_out macro] ? [dict get $left_out macro] : 0}] \
    [expr {[dict exists $left_out physical] ? [dict get $left_out physical] : 0}]]
  if {[llength $unknown]} {
    check slvt 0 "[llength $unknown] cells of no known threshold voltage: [first [lsort -unique $unknown]]"
  } elseif {$cells == 0} {
    check slvt 0 "no standard cells in the database"
  } else {
    set share {}
    foreach vt {SL L R SRAM} {
      if {![dict exists $vt_count $vt]} continue
      dict set share $vt [expr {100.0 * [dict get $vt_count $vt] / $cells}]
      puts [format "  %-4s %6d cells  %6.2f%%" ${vt}VT [dict get $vt_count $vt] [dict get $share $vt]]
    }
    set slvt [dict get $share SL]
    puts [format "  note  SLVT %.2f%%, %s the base plan's %.0f%%" $slvt \
      [expr {$slvt < $slvt_base_plan ? "under" : "over"}] $slvt_base_plan]
    check slvt {$slvt <= $slvt_limit} [format "SLVT %.2f%% of %d cells (at most %.0f%%)" $slvt $cells $slvt_limit]
  }
}

# Starting utilization of the cluster
# ORFS sizes a core from CORE_UTILIZATION as the area of every instance of the synthesized netlist,
# banks included, over the core area. The cluster's floorplan fixes the core instead, so the same
# ratio is taken from the synthesized netlist and the floorplan's core. The scan swap at the
# floorplan comes after the sizing, and its figure is printed as a note.
if {$level eq "nc_cluster"} {
  run_target utilization "Starting utilization" {
    proc instance_areas {odb_file} {
      if {![file exists $odb_file]} { error "$odb_file does not exist" }
      set db [odb::dbDatabase_create]
      odb::read_db $db $odb_file
      set block [[$db getChip] getBlock]
      set cells 0.0
      set macros 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        switch [cell_class $master] {
          macro { set macros [expr {$macros + $area}] }
          logic { set cells [expr {$cells + $area}] }
        }
      }
      set core [expr {double([[$block getCoreArea] area])}]
      odb::dbDatabase_destroy $db
      return [list $cells $macros $core]
    }
    puts "  synthesized netlist $::env(TARGET_SYNTH)"
    puts "  floorplan $::env(TARGET_FLOORPLAN)"
    lassign [instance_areas $::env(TARGET_SYNTH)] cell_area macro_area
    lassign [instance_areas $::env(TARGET_FLOORPLAN)] swapped_area swapped_macros core_area
    if {$core_area <= 0} { error "the floorplan has no core" }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "  core %.1f um2, synthesized cells %.1f um2, banks %.1f um2" \
      [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
    puts [format "  note  after the scan swap the cells take %.1f um2, %.2f%% of the core" \
      [expr {$swapped_area / $dbu / $dbu}] [expr {100.0 * ($swapped_area + $swapped_macros) / $core_area}]]
    check utilization {abs($utilization - $utilization_target) <= $utilization_tolerance} \
      [format "synthesized cells and banks over the core %.2f%% (target %.0f%% +- %.0f)" $utilization \
        $utilization_target $utilization_tolerance]
  }
}

# Block aspect
if {$level eq "nc_core"} {
  run_target aspect "Block aspect" {
    set long [expr {max([$die dx], [$die dy])}]
    set short [expr {min([$die dx], [$die dy])}]
    if {$short <= 0} { error "the die is empty" }
    set aspect [expr {double($long) / $short}]
    check aspect {$aspect <= $aspect_limit} \
      [format "die %s x %s um, aspect %.3f (at most %.1f)" [um [$die dx]] [um [$die dy]] $aspect $aspect_limit]
  }
}

# Clusters in the top
set clusters {}
if {$level eq "nc_core"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nc_cluster" && [regexp {^u_cluster(\d+)$} [name_of $inst] -> index]} {
      dict set clusters $index $inst
    }
  }
}

# Channels between the clusters
if {$level eq "nc_core"} {
  run_target channels "Channels between clusters" {
    set names [lmap index [lsort -integer [dict keys $clusters]] {string cat u_cluster $index}]
    check channels {$names eq {u_cluster0 u_cluster1 u_cluster2 u_cluster3}} "clusters [join $names {, }]"
    set row {}
    foreach inst [dict values $clusters] {
      set box [$inst getBBox]
      lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [name_of $inst] [$inst getOrient]]
      puts "  [name_of $inst] [$inst getOrient] x = [um [$box xMin]] to [um [$box xMax]], y = [um [$box yMin]] to [um [$box yMax]]"
    }
    set row [lsort -integer -index 0 $row]
    set bottoms [lsort -unique [lmap outline $row {lindex $outline 1}]]
    set tops [lsort -unique [lmap outline $row {lindex $outline 3}]]
    check channels {[llength $bottoms] == 1 && [llength $tops] == 1} \
      "one row: [expr {[llength $bottoms] == 1 && [llength $tops] == 1 ? "yes" : "no, bottoms at [lmap y $bottoms {um $y}] um"}]"
    set widest 0
    set gaps {}
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [expr {[lindex $row $i 0] - [lindex $row $i-1 2]}]
      lappend gaps "[lindex $row $i-1 4] to [lindex $row $i 4] [um $gap]"
      if {$gap < 0} { check channels 0 "[lindex $row $i-1 4] overlaps [lindex $row $i 4]" }
      set widest [expr {max($widest, $gap)}]
    }
    foreach gap $gaps { puts "  channel $gap um" }
    check channels {[llength $gaps] == 3 && $widest <= round($channel_limit * $dbu)} \
      [format "widest channel %s um (at most %.0f um)" [um $widest] $channel_limit]
  }
}

# Clock insertion delay and skew
run_target clock "Clock tree, slow corner" {
  if {[info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  }
  if {![llength $::env(TARGET_LIBS)]} { error "no liberty files" }
  foreach lib $::env(TARGET_LIBS) {
    read_liberty $lib
  }
  puts "  [llength $::env(TARGET_LIBS)] liberty files of the slow corner"

  # Refuse cells without a timing model, which would drop out of the sinks unseen
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "physical"} { dict set masters [$master getName] 1 }
  }
  set unmodelled [lmap name [dict keys $masters] {
    if {[sta::find_liberty_cell $name] ne "NULL"} continue
    set name
  }]
  check clock {![llength $unmodelled]} [expr {[llength $unmodelled] ? \
    "[llength $unmodelled] cell types without a timing model: [first $unmodelled]" : \
    "[dict size $masters] cell types, each with a timing model"}]
  read_sdc $::env(TARGET_SDC)
  puts "  constraints $::env(TARGET_SDC)"

  # Parasitics
  # Without them the analysis goes on to look for the tree, but the target fails.
  if {[file exists $::env(TARGET_SPEF)]} {
    read_spef $::env(TARGET_SPEF)
    puts "  parasitics $::env(TARGET_SPEF)"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [string trim [sta::redirect_string_end]] \n]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated_count]} {
      error "unparsed annotation report: [lindex $annotation 0]"
    }
    # The report escapes brackets and slashes inside instance names, and get_full_name does not
    set unannotated {}
    foreach line [lrange $annotation 1 end] {
      if {[regexp {^Found } $line]} break
      dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
    puts "  $unannotated_count drivers without parasitics"
  } else {
    check clock 0 "no parasitics, $::env(TARGET_SPEF) does not exist"
    set unannotated {}
  }
  set_propagated_clock [all_clocks]
  if {![llength [get_clocks -quiet clk]]} { error "the constraints define no clock clk" }

  # Sinks by domain
  set arrivals {}
  set other_domain 0
  set unclocked {}
  set unbuffered 0
  set bare_drivers {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {"clk" ni $clocks} {
      incr other_domain
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set kind flop
    } elseif {[$master getName] eq "nc_cluster"} {
      set kind cluster
    } else {
      set kind memory
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend arrivals $kind $arrival

    # Count the buffers and inverters on the pin's clock path
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set stages 0
    foreach step [$path pins] {
      if {![$step is_driver] || [$step instance] eq "NULL"} continue
      if {[dict exists $unannotated [get_full_name $step]]} { dict set bare_drivers [get_full_name $step] 1 }
      set cell [[$step instance] liberty_cell]
      if {$cell eq "NULL"} continue
      set cell_name [get_name $cell]
      if {![info exists tree_cell($cell_name)]} {
        set tree_cell($cell_name) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      }
      incr stages $tree_cell($cell_name)
    }
    if {$stages == 0} { incr unbuffered }
  }

  # Arrivals by kind
  puts "  late arrival of the rising edge"
  foreach {kind label} {flop "flops" memory "memory clock pins" cluster "cluster clock pins"} {
    if {![dict exists $arrivals $kind]} continue
    set values [dict get $arrivals $kind]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "  %-18s %5d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $label [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
  if {$other_domain} { puts "  $other_domain register clock pins of reg_clk, not measured" }
  set sinks [tcl::mathop::+ {*}[lmap values [dict values $arrivals] {llength $values}]]
  check clock {$sinks > 0 && [dict exists $arrivals flop]} "$sinks clock pins of clk measured"
  check clock {![llength $unclocked]} \
    "[llength $unclocked] register clock pins unclocked[expr {[llength $unclocked] ? ": [first $unclocked]" : ""}]"
  check clock {$sinks > 0 && $unbuffered == 0} [expr {$unbuffered == $sinks ? \
    "ideal clock, no buffer or inverter between clk and any of its $sinks sinks" : \
    "$unbuffered of $sinks sinks of clk without a buffer or inverter on their clock path"}]
  if {[file exists $::env(TARGET_SPEF)]} {
    check clock {![dict size $bare_drivers]} \
      "[dict size $bare_drivers] clock path drivers without parasitics[expr {[dict size $bare_drivers] ? ": [first [dict keys $bare_drivers]]" : ""}]"
  }
}

# Pin plan against the router's port order
if {$level eq "nc_core"} {
  run_target pins "Pin order" {
    # Read the band's groups from the pin plan, which only sets variables
    set plan [interp create -safe]
    set plan_file [open $::env(TARGET_PIN_PLAN)]
    $plan eval [read $plan_file]
    close $plan_file
    set band_groups [$plan eval {set router_band}]
    interp delete $plan
    if {[dict keys $band_groups] ne {ingress clock egress}} {
      error "the pin plan's band holds [dict keys $band_groups], not ingress, clock and egress"
    }

    # Signal pins and their shapes
    set shapes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend shapes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # Expected order, west to east, lowest bit first
    set expected {}
    set group_of {}
    dict for {group names} $band_groups {
      foreach name $names {
        set bits {}
        foreach pin [dict keys $shapes] {
          if {$pin eq $name} {
            lappend bits [list -1 $pin]
          } elseif {[regexp [format {^%s\[(\d+)\]$} $name] $pin -> bit]} {
            lappend bits [list $bit $pin]
          }
        }
        if {![llength $bits]} { error "the pin plan names $name, which is no port" }
        foreach bit [lsort -integer -index 0 $bits] {
          lappend expected [lindex $bit 1]
          dict set group_of [lindex $bit 1] $group
        }
      }
    }

    # Pins on the south edge
    set south {}
    set astray {}
    dict for {pin boxes} $shapes {
      set on_edge [lsearch -all -inline -index 1 -integer -exact $boxes [$die yMin]]
      if {[dict exists $group_of $pin]} {
        if {[llength $boxes] != 1 || [llength $on_edge] != 1} {
          lappend astray $pin
          continue
        }
        lassign [lindex $boxes 0] x_min y_min x_max
        lappend south [list [expr {($x_min + $x_max) / 2}] $pin]
      } elseif {[llength $on_edge]} {
        lappend astray $pin
      }
    }
    check pins {![llength $astray]} [expr {[llength $astray] ? \
      "[llength $astray] pins off the band or off the south edge: [first $astray]" : \
      "[llength $south] band pins, each once on the south edge, and no other pin there"}]

    # Order along the edge
    set south [lsort -integer -index 0 $south]
    set found [lmap slot $south {lindex $slot 1}]
    set centers [lmap slot $south {lindex $slot 0}]
    check pins {[llength [lsort -unique -integer $centers]] == [llength $centers]} "no two band pins at the same x"
    set mismatch -1
    for {set i 0} {$i < max([llength $expected], [llength $found])} {incr i} {
      if {[lindex $expected $i] ne [lindex $found $i]} {
        set mismatch $i
        break
      }
    }
    check pins {$mismatch < 0} [expr {$mismatch < 0 ? "[llength $found] pins west to east in the plan's order" : \
      "pin [expr {$mismatch + 1}] from the west is [lindex $found $mismatch], the plan has [lindex $expected $mismatch]"}]

    # Halves of the band
    set center [expr {([$die xMin] + [$die xMax]) / 2}]
    set extent {}
    foreach slot $south {
      lassign $slot x pin
      dict lappend extent [dict get $group_of $pin] $x
    }
    foreach group {ingress clock egress} {
      if {![dict exists $extent $group]} { error "no $group pin on the south edge" }
      set west($group) [tcl::mathfunc::min {*}[dict get $extent $group]]
      set east($group) [tcl::mathfunc::max {*}[dict get $extent $group]]
      puts "  $group x = [um $west($group)] to [um $east($group)] um"
    }
    puts "  edge center x = [um $center] um"
    check pins {$east(ingress) < $center && $west(egress) > $center} "ingress pins west of the edge's center, egress pins east of it"
    check pins {$west(clock) > $east(ingress) && $east(clock) < $west(egress)} "clk and rst_n between ingress and egress"

    # Cluster pins, in every copy
    set off_edge {}
    set pins 0
    dict for {index inst} $clusters {
      set south_edge [[$inst getBBox] yMin]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr pins
        if {[[$iterm getBBox] yMin] != $south_edge} { lappend off_edge "[name_of $inst]/[[$iterm getMTerm] getName]" }
      }
    }
    check pins {[dict size $clusters] == 4 && $pins > 0 && ![llength $off_edge]} [expr {[llength $off_edge] ? \
      "[llength $off_edge] of $pins cluster pins off their copy's south edge: [first $off_edge]" : \
      "$pins pins of [dict size $clusters] clusters, each on its copy's south edge"}]
  }
}

# Verdict
set failed {}
dict for {target outcomes} $results {
  if {"FAIL" in $outcomes} { lappend failed $target }
}
if {![dict size $results]} {
  puts "$level targets: FAIL (no target ran)"
  exit 1
}
if {[llength $failed]} {
  puts "$level targets: FAIL ([join $failed {, }])"
  exit 1
}
puts "$level targets: PASS ([join [dict keys $results] {, }])"
