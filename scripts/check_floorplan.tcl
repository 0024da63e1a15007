# Floorplan and scan check

# Targets
set utilization_target 52.0
set utilization_tolerance 1.0
set keepout_x 2.16
set keepout_y 1.08
set top_routing_layer M6
set supply_layer M6

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "Checking $::env(RESULTS_DIR)/$::env(CHECK_ODB)"

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# The top has its own floorplan checks, so only its scan is checked here
set top [expr {$::env(DESIGN_NAME) eq "nc_core"}]
if {$top} {
  puts "Top level: utilization, banks, keep-outs, pins and routing are cluster checks, not run"
} else {
  # Starting utilization: the synthesized cells and banks over the core
  puts "Utilization"
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
  set cell_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $cell_area / [$core area]}]
  check {abs($utilization - $utilization_target) <= $utilization_tolerance} \
    [format "starting utilization %.2f%% (target %.0f%% +- %.1f)" $utilization $utilization_target $utilization_tolerance]
  puts [format "  core %s x %s um" [um [$core dx]] [um [$core dy]]]

  # Banks: west lanes mirrored and flush west, east lanes unmirrored and flush east, on the row grid
  puts "Banks"
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set m4_pitch [[$tech findLayer M4] getPitch]
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_lane\[(\d+)\]\.u_lane[./]u_(weight|state)_bank[./]u_ram$} $name -> lane kind]} {
      check 0 "$name is a lane bank"
      continue
    }
    dict set banks $lane $kind $inst
    set box [$inst getBBox]
    if {$lane < 4} {
      set planned {MY west}
      set flush [expr {[$box xMin] == [$core xMin]}]
    } else {
      set planned {R0 east}
      set flush [expr {[$box xMax] == [$core xMax]}]
    }
    lassign $planned orient side
    check {[$inst getOrient] eq $orient && $flush} \
      "$name [$inst getOrient] (planned $orient), flush $side: [expr {$flush ? "yes" : "no"}]"
    check {([$box yMin] - [$core yMin]) % $row_height == 0 && [$box yMin] % $m4_pitch == 0} \
      "$name at y = [um [$box yMin]] on the row grid and the M4 pitch"
  }
  check {[dict size $banks] == 8} "[dict size $banks] lanes with banks"
  dict for {lane pair} $banks {
    if {![dict exists $pair state] || ![dict exists $pair weight]} {
      check 0 "lane $lane has both banks"
      continue
    }
    set state [[dict get $pair state] getBBox]
    set weight [[dict get $pair weight] getBBox]
    check {[$weight yMin] >= [$state yMax] && [$weight yMin] - [$state yMax] < 2160} "lane $lane weight bank stands on its state bank"
  }

  # Keep-outs: no row within the keep-out of a bank
  puts "Keep-outs"
  set halo_x [expr {round($keepout_x * $dbu)}]
  set halo_y [expr {round($keepout_y * $dbu)}]
  dict for {lane pair} $banks {
    dict for {kind inst} $pair {
      set box [$inst getBBox]
      set intruders 0
      foreach row $rows {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_x && [$area xMax] > [$box xMin] - $halo_x &&
            [$area yMin] < [$box yMax] + $halo_y && [$area yMax] > [$box yMin] - $halo_y} {
          incr intruders
        }
      }
      check {$intruders == 0} "[string map {\\ {}} [$inst getName]]: $intruders rows within $keepout_x x $keepout_y um"
    }
  }

  # Pins: signal pins on the south edge, supply pins on M6, nothing above M6
  puts "Pins"
  set layer_limit [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set off_side {}
  set too_high {}
  set supply_pins 0
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply} {
          incr supply_pins
          if {[$layer getName] ne $supply_layer} { lappend too_high "[$bterm getName] on [$layer getName]" }
          continue
        }
        incr signal_pins
        if {[$box yMin] != [$die yMin]} { lappend off_side [$bterm getName] }
        if {[$layer getRoutingLevel] > $layer_limit} { lappend too_high "[$bterm getName] on [$layer getName]" }
      }
    }
  }
  check {![llength $off_side]} "$signal_pins signal pin shapes on the south edge[expr {[llength $off_side] ? ", not: [lrange $off_side 0 9]" : ""}]"
  check {$supply_pins > 0 && ![llength $too_high]} "$supply_pins supply pin shapes on $supply_layer, no pin above $top_routing_layer[expr {[llength $too_high] ? ": [lrange $too_high 0 9]" : ""}]"

  # Routing layers
  puts "Routing"
  check {$::env(MAX_ROUTING_LAYER) eq $top_routing_layer} "MAX_ROUTING_LAYER = $::env(MAX_ROUTING_LAYER) (target $top_routing_layer)"
}

# Scan: no plain flop left but the reset synchronizers, and SE of every scan flop reaches scan_en
# through buffers only
puts "Scan"
set enable_port [$block findBTerm scan_en]
set plain {}
set synchronizers 0
set scan_flops 0
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASR} $master]} {
    incr synchronizers
  } elseif {[regexp {^DFF} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
  if {![regexp {^SDF} $master]} continue
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[lsearch -exact [$net getBTerms] $enable_port] >= 0} break
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $depth >= 32} { lappend stray [$inst getName] }
}
check {![llength $plain]} "[llength $plain] plain flops[expr {[llength $plain] ? ": [lrange $plain 0 9]" : ""}], $synchronizers reset synchronizer flops"
check {$scan_flops > 0 && ![llength $stray]} "$scan_flops scan flops with SE on scan_en[expr {[llength $stray] ? ", not: [lrange $stray 0 9]" : ""}]"

# Chains: scan_out[i] traces back to scan_in[i] through QN and SI alone, and every scan flop lies on
# one chain. A link may pass through buffers, which hold repair adds. At the top a chain may pass
# through one cluster chain, from the cluster's scan_out[j] back to its scan_in[j].
proc chain_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_out\[\d+\]$}]]
set on_chain 0
set chain_lengths {}
set segment_lengths {}
set passes {}
set block_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_chains [llength [lsearch -all -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {^scan_out\[\d+\]$}]]
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set start ""
  set broken ""
  set through ""
  for {set step 0} {$step < 100000} {incr step} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
      set start "scan_in\[$index\]"
      break
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      set broken "[$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock] && $through eq "" &&
              [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> pin]} {
      set through "[$inst getName] chain $pin"
      lappend passes $through
      set net [[$inst findITerm "scan_in\[$pin\]"] getNet]
    } else {
      set broken "[$inst getName] ($master) drives [$net getName]"
      break
    }
    if {$net eq "NULL"} {
      set broken "[$inst getName] has an open input"
      break
    }
  }
  incr on_chain $length
  if {$through eq ""} {
    lappend chain_lengths $length
    set route "$length flops"
  } else {
    lappend segment_lengths $length
    set route "$length flops ahead of $through"
  }
  check {$start ne "" && ($length > 0 || $through ne "")} \
    "chain $index: $route from [expr {$start ne "" ? $start : "a break ($broken)"}] to scan_out\[$index\]"
}
check {$on_chain == $scan_flops} "$on_chain of $scan_flops scan flops on the chains"
if {$top} {
  check {$block_chains > 0 && [llength $passes] == $block_chains && [llength [lsort -unique $passes]] == $block_chains} \
    "[llength [lsort -unique $passes]] of $block_chains cluster chains passed, each once"
}

# The cluster's chains are equal. At the top the segments ahead of the cluster chains are equal,
# and the scan shift test compares the whole chains.
if {$top} {
  set chain_lengths $segment_lengths
  set subject "segment lengths"
} else {
  set subject "chain lengths"
}
if {[llength $chain_lengths]} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  check {$longest - $shortest <= 2} "$subject $shortest to $longest"
} else {
  check 0 "no $subject to compare"
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
