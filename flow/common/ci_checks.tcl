# Checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Trace the object queries, so that each pattern which matches nothing is recorded, and the
# exceptions, so that each can be traced to a path afterwards
set ::unmatched {}
set ::exceptions {}
proc check_query {command_string code result operation} {
  if {$code != 0} return
  set command [lindex $command_string 0]
  set flags {}
  set patterns {}
  set arguments [lrange $command_string 1 end]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -hsc -of_objects}} {
      lappend flags $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $flags} return
  if {![llength $patterns] && ![llength $result]} {
    lappend ::unmatched $command_string
  }
  foreach pattern $patterns {
    if {![llength [$command {*}$flags -quiet $pattern]]} {
      lappend ::unmatched "$command $pattern"
    }
  }
}
proc record_exception {command_string operation} {
  set text $command_string
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      set text "[file tail [dict get $frame file]] line [dict get $frame line]: [dict get $frame cmd]"
      break
    }
  }
  lappend ::exceptions [list $command_string $text]
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $queries {
  trace add execution $command leave check_query
}
foreach command $exception_commands {
  trace add execution $command enter record_exception
}

# Read the committed SDC, as sign-off does
puts "Constraints: $::env(SDC_FILE)"
source $::env(SDC_FILE)
foreach command $queries {
  trace remove execution $command leave check_query
}
foreach command $exception_commands {
  trace remove execution $command enter record_exception
}
foreach entry $::unmatched {
  fail "constraint matches nothing: $entry"
}

# Trace every exception to at least one path
estimate_parasitics -placement
foreach entry $::exceptions {
  lassign $entry command_string text
  set arguments [lrange $command_string 1 end]
  set through {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend through [string map {-rise_ - -fall_ -} $word] [lindex $arguments [incr i]]
    }
  }
  if {![llength $through]} {
    fail "exception without -from, -through or -to: $text"
  } elseif {![llength [find_timing_paths {*}$through -unconstrained -path_delay min_max]]} {
    fail "exception matches no path: $text"
  }
}

# Unconstrained endpoints. Open SI pins are left out while the chains are unstitched.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set term [$inst findITerm SI]
  if {$term ne "NULL" && [$term getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
  }
}
set report [file join $::env(OBJECTS_DIR) check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
foreach line [split [read $file] \n] {
  set pin [string map {\\ {}} [string trim $line]]
  if {$pin eq "" || [string match Warning* $pin] || [dict exists $open_scan_inputs $pin]} continue
  fail "unconstrained endpoint: $pin"
}
close $file
puts "Unconstrained endpoints: [dict size $open_scan_inputs] open SI pins of unstitched chains left out"

# Banks: fixed, inside the core, on the manufacturing and row grids, overlapping nothing
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid} { fail "macro $name is off the manufacturing grid" }
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros: [llength $macros] checked"

# Supply pins: each on a net of its kind, and the grid reaching every fixed instance
set supply_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "Supply pins: $supply_pins checked"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "grid of [$net getName]: $message"
  }
}

if {$failures} {
  puts "CI checks: $failures failures"
  exit 1
}
puts "CI checks: passed"
