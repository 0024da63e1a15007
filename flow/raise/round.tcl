# Clock raise round on a routed, signed-off database

source $::env(SCRIPTS_DIR)/load.tcl

# Load the base with the raise constraints
# The port budgets count from the built tree, so the constraints are read as after the tree.
set ::clock_tree_built 1
file copy -force $::env(RAISE_SDC) $::env(RESULTS_DIR)/6_raise_constraints.sdc
load_design 6_raise_source.odb 6_raise_constraints.sdc
set block [ord::get_db_block]
set round $::env(FLOW_VARIANT)

# Hold the round's views of the hardened blocks
# The base's database holds each block master as the base's abstract read it. The round's
# abstract of the cluster adds the SLVT implant obstructions, and sign-off compares the database's
# master with the view it is given.
if {[info exists ::env(RAISE_BLOCK_LEFS)] && $::env(RAISE_BLOCK_LEFS) ne ""} {
  source [file dirname [info script]]/block_views.tcl
  block_views_update $::env(RAISE_BLOCK_LEFS)
}
set setup_margin $::env(RAISE_SETUP_MARGIN)
set hold_margin $::env(RAISE_HOLD_MARGIN)

# Add the SLVT masters, which the base leaves out of its libraries
set platform_lef $::env(PLATFORM_DIR)/lef
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {![llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_SL]]} {
  error "$round: no SLVT Liberty is loaded; run with ASAP7_USE_VT = LVT RVT SLVT"
}

# Keep the base's cell choices, but free the scan flops
# The base bars SDF* so that synthesis and repair never pick a scan flop for a plain one. Every flop
# is a scan flop by now, and the resizer only swaps like for like, so the launch flops of the
# failing paths may be sized and swapped to SLVT.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# Report slack at each corner and the SLVT share
proc round_report {stage} {
  global round
  set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr flavours $flavour }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  foreach corner $::env(CORNERS) {
    puts [format "$round %-13s %-4s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %9.2f" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts [format "$round %-13s SLVT %d of %d cells (%.2f%%)" $stage [dict get $flavours SL] $cells \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
}

# Record every instance's master and place, and every signal net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}

# Read the base parasitics at each corner
# ASAP7 has one extraction rule set, so both corners read the base's one SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_raise_source.spef
}
round_report extracted

# Swap the failing paths to SLVT
# A cell and its SLVT twin share footprint and pins, so a swap needs no placement or routing, and
# the base's parasitics stay exact. Every cell on a path under the setup margin is swapped, clock
# gates aside. A swapped cell that then lies on a path under the hold margin goes back to its
# base flavour and is left alone.
proc slvt_twin {master} {
  if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} { return NULL }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} { return NULL }
  return $twin
}
proc path_instances {paths} {
  set found {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set found [$inst getName] $inst
    }
  }
  return $found
}
set swapped {}
set kept {}
for {set pass 1} {$pass <= $::env(RAISE_SWAP_PASSES)} {incr pass} {
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set count 0
  dict for {name inst} [path_instances $failing] {
    if {[dict exists $swapped $name] || [dict exists $kept $name]} continue
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq "NULL"} continue
    set master [$inst getMaster]
    if {![$inst swapMaster $twin]} continue
    dict set swapped $name $master
    incr count
  }
  set reverted 0
  set holding [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  dict for {name inst} [path_instances $holding] {
    if {![dict exists $swapped $name]} continue
    $inst swapMaster [dict get $swapped $name]
    dict unset swapped $name
    dict set kept $name 1
    incr reverted
  }
  puts "$round: swap pass $pass: [llength $failing] endpoints under the setup margin, $count cells\
    swapped to SLVT, $reverted swapped back for hold"
  if {!$count && !$reverted} break
}
round_report swapped

# Judge the swaps one corner at a time
# This session loads both corners, and its port budgets then count from another register than
# sign-off's at the fast corner (a scan_in port of the top read -2.18 ps of hold here and +2.13
# with one corner loaded). Each corner is judged in a session of its own on the swapped database.
orfs_write_db $::env(RESULTS_DIR)/6_raise_swapped.odb
set repair 0
foreach corner $::env(CORNERS) {
  set libs $::env([string toupper $corner]_LIB_FILES)
  set judged [exec env JUDGE_CORNER=$corner JUDGE_ODB=$::env(RESULTS_DIR)/6_raise_swapped.odb \
    JUDGE_LIBS=$libs JUDGE_SPEF=$::env(RESULTS_DIR)/6_raise_source.spef \
    JUDGE_SDC=$::env(RESULTS_DIR)/6_raise_constraints.sdc \
    openroad -no_init -no_splash -exit -threads 1 $::env(RAISE_JUDGE) 2>@1]
  set line [lsearch -inline [split $judged \n] "judge $corner *"]
  if {![regexp {setup WNS (\S+) TNS \S+ hold WNS (\S+) TNS} $line -> setup hold]} {
    error "$round: the $corner corner's judgement gave no slack:\n$judged"
  }
  puts "$round: $line"
  if {$setup < 0 || $hold < 0} { set repair 1 }
}

# Repair what the swaps leave
# Sizing and buffering move cells and change nets, so the rest of the round is taken only when
# setup or hold still fails at some corner, judged alone.
if {!$repair} {
  puts "$round: the swaps close timing, so no cell moves and the routing stands"
} else {
  # Open the routing for changes on the base's global routes
  # The routed database keeps no guides, and the resizer builds each changed net from its global
  # route: without them it stopped at the first net that it changed (RSZ-0074, a route to 1 pin
  # of 17). The base's route.guide gets it further. A net that it still cannot build is set
  # dont_touch with its cells, and the repair stops if the same net comes back.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  read_guides $::env(RESULTS_DIR)/6_raise_source.guide
  global_route -start_incremental
  proc repair_around_unrouted {args} {
    global round
    set unrouted {}
    while {1} {
      utl::teeStringBegin
      set code [catch {repair_timing {*}$args} message]
      set text [utl::teeStringEnd]
      if {!$code} return
      if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $text -> name]} { error $message }
      if {$name in $unrouted} {
        error "$round: the resizer still builds $name from its global route after dont_touch"
      }
      lappend unrouted $name
      set net [get_nets -quiet $name]
      if {![llength $net]} { error "$round: net $name of RSZ-0074 not found" }
      set_dont_touch $net
      foreach pin [get_pins -of_objects $net] { set_dont_touch [get_cells -of_objects $pin] }
      puts "$round: $name has no global route to every pin, so it and its cells are left alone"
    }
  }

  # Repair setup, then hold before anything is routed again
  repair_around_unrouted -setup -setup_margin $setup_margin -repair_tns $::env(RAISE_TNS_PERCENT) \
    -max_passes $::env(RAISE_MAX_PASSES) -verbose
  round_report setup
  repair_around_unrouted -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  round_report hold

  # Sort the instances that the repairs touched
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      dict set touched $name added
      continue
    }
    set old [lindex [dict get $before $name] 0]
    if {$old eq $master} continue
    regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_base
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_base
    dict set touched $name [expr {$old_base eq $new_base ? "swapped" : "resized"}]
  }
  puts "$round: [dict size $touched] instances touched before legalization"

  # Collect the nets whose pins changed, new nets included, and those of new or resized cells
  # A Vt swap keeps the footprint and pins, so its nets keep their wires.
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set rerouted $name $net
    }
  }
  dict for {name kind} $touched {
    if {$kind eq "swapped"} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
  }
  puts "$round: [dict size $rerouted] nets to route again"

  # Legalize the new and resized cells around every other cell
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $touched $name] && [dict get $touched $name] ne "swapped"} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the touched nets again
  proc destroy_wires {nets} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  destroy_wires [dict values $rerouted]
  global_route -end_incremental
  round_report global_route

  # An ECO's detailed route can stop with DRT-1231 (a pin without access point) on a net that was
  # not touched. The wires of every net named in the error are then destroyed and routing is run
  # again, and as a last resort every signal wire, keeping the guides.
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_raise_route_drc.rpt -droute_end_iter 64 -verbose 1]
  utl::teeStringBegin
  set code [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {$code} {
    puts "$round: detailed route stopped: $message"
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
    puts "$round: destroying the wires of [dict size $named] nets named in the error"
    destroy_wires [dict values $named]
    if {[catch {detailed_route {*}$route_args} message]} {
      puts "$round: detailed route stopped again: $message; routing every signal net again from its guides"
      set signal {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend signal $net }
      }
      destroy_wires $signal
      detailed_route {*}$route_args
    }
  }

  # Fill the rows as the flow leaves them
  # The placer needs a filler of each threshold voltage's implant beside its cells, so SLVT fill
  # stands beside the swapped cells. Fill is left out of the SLVT count.
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  if {![design_is_routed]} {
    error "$round: the design has unrouted nets"
  }
}

# Write the round's database and constraints
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "$round: done"
