# Instances touched by a raise round

set level $::env(COUNT_LEVEL)
set limit_pct $::env(COUNT_LIMIT_PCT)
set slvt_limit_pct $::env(COUNT_SLVT_LIMIT_PCT)
set failures {}
puts "count changes: $level, base $::env(COUNT_BASE), round $::env(COUNT_ROUND)"

proc read_block {path} {
  if {![file exists $path]} { error "count changes: $path is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Fill is placed again by every round, so it counts in neither the changes nor the budget.
proc is_fill {master} { regexp {^(FILLER|DECAP)} $master }
proc is_tap {master} { string match TAPCELL* $master }

# Record each instance of a database: master, place and orientation
proc instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    dict set found [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set base_block [read_block $::env(COUNT_BASE)]
set round_block [read_block $::env(COUNT_ROUND)]

# Count the base's instances, the denominators of the budget
set all 0
set without 0
foreach inst [$base_block getInsts] {
  set master [[$inst getMaster] getName]
  incr all
  if {![is_fill $master] && ![is_tap $master]} { incr without }
}
set base [instances $base_block]
set result [instances $round_block]

# Compare the round with the base
set touched {}
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name record} $result {
  if {![dict exists $base $name]} {
    dict set touched $name added
    dict incr counts added
    continue
  }
  set old [dict get $base $name]
  set kinds {}
  if {[lindex $old 0] ne [lindex $record 0]} {
    lappend kinds resized
    dict incr counts resized
  }
  if {[lrange $old 1 3] ne [lrange $record 1 3]} {
    lappend kinds moved
    dict incr counts moved
  }
  if {[llength $kinds]} { dict set touched $name [join $kinds ,] }
}
dict for {name record} $base {
  if {![dict exists $result $name]} {
    dict set touched $name removed
    dict incr counts removed
  }
}

# Write the list of touched instances
set list_file [file rootname $::env(COUNT_ROUND)]_touched.txt
set file [open $list_file w]
dict for {name kinds} $touched {
  set old [expr {[dict exists $base $name] ? [lindex [dict get $base $name] 0] : "-"}]
  set new [expr {[dict exists $result $name] ? [lindex [dict get $result $name] 0] : "-"}]
  puts $file "$kinds $name $old $new"
}
close $file

# Hold the touched instances to the budget
set touched_count [dict size $touched]
set budget [expr {int(floor($limit_pct / 100.0 * $without))}]
puts [format "base instances: %d, %d without fill and taps; budget %s%% of the latter: %d (%s%% of all: %d)" \
  $all $without $limit_pct $budget $limit_pct [expr {int(floor($limit_pct / 100.0 * $all))}]]
puts [format "touched: %d (%.2f%% of %d), added %d, removed %d, resized %d (Vt swaps included), moved %d" \
  $touched_count [expr {100.0 * $touched_count / $without}] $without \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
puts "touched instances listed in $list_file"
if {$touched_count > $budget} {
  lappend failures "$touched_count instances touched, budget $budget"
}

# Hold the SLVT share to its cap
set flavours {L 0 R 0 SL 0}
dict for {name record} $result {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [lindex $record 0] -> flavour] && ![is_tap [lindex $record 0]]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_pct [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0}]
puts [format "cells: %d, LVT %d, RVT %d, SLVT %d (%.2f%%, cap %s%%)" $cells [dict get $flavours L] \
  [dict get $flavours R] [dict get $flavours SL] $slvt_pct $slvt_limit_pct]
if {!$cells} {
  lappend failures "no standard cells found in the round"
} elseif {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT %.2f%% of cells, cap %s%%" $slvt_pct $slvt_limit_pct]
}

if {[llength $failures]} {
  puts "count changes FAIL: [join $failures {; }]"
  exit 1
}
puts "count changes PASS"
