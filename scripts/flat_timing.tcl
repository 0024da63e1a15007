# Flat timing of nc_core

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set clocks $::env(FLAT_CLOCKS)
set failures {}
puts "flat timing: $mode mode, $corner corner, clocks $clocks"

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# Write the row for the summary and stop. A field that was never measured stays a dash.
proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set row [list $::mode $::corner]
  foreach key {setup_wns setup_tns hold_wns hold_tns unconstrained} {
    if {[info exists ::result($key)]} {
      lappend row $::result($key)
    } else {
      lappend row -
    }
  }
  set file [open $::out/row.txt w]
  puts $file [join [list {*}$row $verdict [join $::failures "; "]] \t]
  close $file
  if {$verdict eq "PASS"} {
    puts "flat timing $::mode $::corner PASS"
    exit 0
  }
  puts "flat timing $::mode $::corner FAIL: [join $::failures {; }]"
  exit 1
}

# Run a step with its report captured, and return the report. Every warning or error fails the
# step, except the message codes given, and an error in the script ends the session.
proc step {label allowed script} {
  puts "$label"
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set ignored 0
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error):? ?(\d*)} $line -> kind number]} {
      if {$number ne "" && $number in $allowed} {
        incr ignored
        continue
      }
      puts "  $line"
      fail "$label: $line"
    }
  }
  if {$ignored} {
    puts "  $ignored warnings [join $allowed {, }], judged below"
  }
  if {$code} {
    fail "$label: $message"
    finish
  }
  return $text
}

# Time in ps
proc ps {value} {
  return [format %.2f $value]
}

# Libraries
# The kit's cells have timing groups on output pins, which the flow suppresses too.
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  step "reading [file tail $library]" {} { read_liberty $library }
}
set units [step "checking the units" {} { report_units }]
if {![regexp -line {^\s*time\s+1ps$} $units]} {
  fail "the libraries' time unit is not 1 ps, which the constraints assume"
  finish
}

# Netlists
# The cluster's netlist is read last, because its nc_cluster must replace any empty module of that
# name in the top's netlist.
step "reading $::env(FLAT_CORE_NETLIST)" {} { read_verilog $::env(FLAT_CORE_NETLIST) }
step "reading $::env(FLAT_CLUSTER_NETLIST)" {} { read_verilog $::env(FLAT_CLUSTER_NETLIST) }
# Physical cells without a Liberty view (tap cells) become black boxes, which are checked below.
step "linking nc_core" {198} { link_design nc_core }

# Check the four clusters
set cluster_cells {}
for {set index 0} {$index < 4} {incr index} {
  set name u_cluster$index
  set cluster [get_cells -quiet $name]
  if {![llength $cluster]} {
    fail "$name is missing from the top's netlist"
    continue
  }
  if {[get_property $cluster ref_name] ne "nc_cluster"} {
    fail "$name is a [get_property $cluster ref_name], not an nc_cluster"
    continue
  }
  set count 0
  if {![$cluster is_leaf]} {
    set children [$cluster child_iterator]
    while {[$children has_next]} {
      $children next
      incr count
    }
    $children finish
  }
  if {!$count} {
    fail "$name has no cells: nc_cluster is a black box"
  }
  lappend cluster_cells $count
}
if {[llength [lsort -unique $cluster_cells]] > 1} {
  fail "the clusters differ in size: [join $cluster_cells {, }] cells"
}
puts "  clusters: [join $cluster_cells {, }] cells"

# Check for black boxes
# A black box with a connected pin is a cell or module that was never defined.
set leaf_cells 0
set physical_cells 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaf_cells
  if {[$instance liberty_cell] ne "NULL"} continue
  set connected 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} { incr connected }
  }
  $pins finish
  if {$connected} {
    fail "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty view or module"
  } else {
    incr physical_cells
  }
}
puts "  $leaf_cells leaf cells, $physical_cells of them physical only"
if {[llength $failures]} { finish }

# Parasitics
step "reading $::env(FLAT_CORE_SPEF)" {} { read_spef $::env(FLAT_CORE_SPEF) }
for {set index 0} {$index < 4} {incr index} {
  step "reading $::env(FLAT_CLUSTER_SPEF) into u_cluster$index" {} {
    read_spef -path u_cluster$index $::env(FLAT_CLUSTER_SPEF)
  }
}

# Check the parasitics
# A driver without a load has nothing to extract, so it is counted but does not fail.
proc loads {pin} {
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} { return 0 }
  set count 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_hierarchical] && [$other is_load]} { incr count }
  }
  $connected finish
  return $count
}

set report [step "checking the parasitics" {} { report_parasitic_annotation -report_unannotated }]
set counted {}
set drivers {}
set floating 0
set missing {}
set section ""
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counted $section $count
    dict set drivers $section 0
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} {
    lappend missing "  $name"
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed line in the parasitics report: $line"
    continue
  }
  dict incr drivers $section
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} { set pin [[sta::top_instance] find_pin $name] }
  if {![llength $pin] || $pin eq "NULL"} {
    fail "driver $name of the parasitics report not found"
    continue
  }
  if {$section eq "unannotated" && ![loads $pin]} {
    incr floating
  } else {
    lappend missing "$name, $section, [loads $pin] loads"
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counted $section]} {
    fail "the parasitics report has no count of $section drivers"
  } elseif {[dict get $counted $section] != [dict get $drivers $section]} {
    fail "the parasitics report counts [dict get $counted $section] $section drivers and lists [dict get $drivers $section]"
  }
}
set file [open $out/parasitics.txt w]
puts $file [join $missing \n]
close $file
set nets [llength [lsearch -all -not $missing "  *"]]
if {$nets} {
  foreach line [lrange $missing 0 9] { puts "  $line" }
  fail "$nets driven nets without full parasitics (listed in $out/parasitics.txt)"
}
puts "  $floating drivers without a load and without parasitics"
if {[llength $failures]} { finish }

# Constraints
# The port budgets measure the tree's latency as the SDC is read, so the SDC comes after the
# parasitics and, with a built tree, after clock_tree_built is set.
# The flow sets SCAN_CONTROLS_FREE for hold repair only. Each mode here reads sign-off's constraints.
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
step "reading $::env(FLAT_SDC)" {} { read_sdc $::env(FLAT_SDC) }
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
# The top's SDC widens the derate on its own memories only. The cluster's banks have a typical
# view too, so they take the wider derate of the cluster's constraints.
step "setting the derates" {} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set banks [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $banks
  set_timing_derate -late -cell_delay 1.10 $banks
}

# Slack
puts "timing"
set result(setup_wns) [ps [worst_slack -max]]
set result(setup_tns) [ps [total_negative_slack -max]]
set result(hold_wns) [ps [worst_slack -min]]
set result(hold_tns) [ps [total_negative_slack -min]]
puts "  setup WNS $result(setup_wns) ps, TNS $result(setup_tns) ps"
puts "  hold WNS $result(hold_wns) ps, TNS $result(hold_tns) ps"
foreach check {setup hold} {
  if {$result(${check}_wns) < 0} {
    fail "$check slack $result(${check}_wns) ps"
  }
}

# Name the hierarchy that a path crosses
proc region {pin} {
  if {[regexp {^(u_cluster\d+)/} [get_full_name $pin] -> cluster]} {
    return $cluster
  }
  return top
}
proc crossing {end} {
  set regions {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    set here [region $pin]
    if {[lindex $regions end] ne $here} { lappend regions $here }
  }
  if {[llength $regions] == 1} {
    return [expr {$regions eq "top" ? "inside the top" : "inside $regions"}]
  }
  if {[llength $regions] == 2} {
    return "[lindex $regions 0] to [lindex $regions 1]"
  }
  return [join $regions " > "]
}

# Worst paths
# The four clusters share one netlist and SPEF, so a path inside a cluster is listed for its worst
# copy only. Twelve candidates from each path group cover four copies of three paths.
set paths [open $out/paths.txt w]
foreach {check delay} {setup max hold min} {
  puts "worst $check paths"
  set seen {}
  set rank 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set crossed [crossing $end]
    set key "$startpoint $endpoint"
    if {[string match "inside u_cluster*" $crossed]} {
      regsub -all {(^| )u_cluster\d+/} $key {\1u_cluster*/} key
    }
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    incr rank
    set line [join [list $mode $corner $check $rank [ps [get_property $end slack]] $crossed $startpoint $endpoint] \t]
    puts $paths $line
    puts "  [join [lrange [split $line \t] 3 end] {  }]"
    if {$rank == 3} break
  }
  if {!$rank} {
    fail "no constrained $check path"
  }
}
close $paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 2 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 2 > $out/hold_paths.rpt

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set counted 0
set open_pins 0
set unconstrained {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> counted]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    fail "unparsed line in the unconstrained endpoints report: $line"
    continue
  }
  lappend unconstrained $name
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [$pin net] eq "NULL"} { incr open_pins }
}
set file [open $out/unconstrained.txt w]
puts $file [join $unconstrained \n]
close $file
set result(unconstrained) [llength $unconstrained]
if {$counted != $result(unconstrained)} {
  fail "check_setup counts $counted unconstrained endpoints and lists $result(unconstrained)"
}
set in_clusters [llength [lsearch -all -regexp $unconstrained {^u_cluster\d+/}]]
puts "unconstrained endpoints: $result(unconstrained), $open_pins of them pins without a net,\
  $in_clusters inside the clusters (listed in $out/unconstrained.txt)"
if {$result(unconstrained)} {
  fail "$result(unconstrained) unconstrained endpoints ($open_pins pins without a net, $in_clusters inside the clusters)"
}

finish
