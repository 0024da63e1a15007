# Scan chain order by clock leaf

# Run only when asked
# A direct link between two flops of one leaf still holds by only about 18 ps at the fast corner, so
# the order saves hold buffers only where the hold margin is below that.
if {![info exists ::env(SCAN_LEAF_ORDER)] || $::env(SCAN_LEAF_ORDER) in {"" 0}} {
  puts "Scan leaf order: skipped, SCAN_LEAF_ORDER is not 1"
  return
}
if {$::env(SCAN_LEAF_ORDER) ne "1"} {
  error "scan leaf order: SCAN_LEAF_ORDER is '$::env(SCAN_LEAF_ORDER)', not 0 or 1"
}

proc leaf_order_is_port {term} {
  return [string match *dbBTerm $term]
}

proc leaf_order_term_name {term} {
  if {[leaf_order_is_port $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc leaf_order_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Locate a chain end at its pin on a block, else at its cell or port
proc leaf_order_term_xy {term} {
  if {![leaf_order_is_port $term] && ![[[$term getInst] getMaster] isBlock]} {
    return [leaf_order_center [$term getInst]]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_order_signal {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} { return $iterm }
  }
  error "scan leaf order: [$inst getName] has no [string tolower $direction] pin"
}

proc leaf_order_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc leaf_order_is_repair_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![regexp {^scan_(in|out)\d+_buffer$} [$inst getName]]}]
}

# Match a scan_out port buffer or a block's scan_in pin
proc leaf_order_is_end {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^scan_out\d+_buffer$} [$inst getName]]} { return [expr {$pin eq "A"}] }
  return [expr {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]}]
}

# Find repair buffers whose loads are all scan inputs
proc leaf_order_scan_only {inst} {
  set name [$inst getName]
  if {[info exists ::leaf_order_scan_only($name)]} { return $::leaf_order_scan_only($name) }
  set net [[leaf_order_signal $inst Output] getNet]
  set only [expr {$net ne "NULL" && ![llength [$net getBTerms]]}]
  if {$only} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[leaf_order_is_flop $load] && [[$iterm getMTerm] getName] eq "SI"} continue
      if {[leaf_order_is_end $iterm]} continue
      if {[leaf_order_is_repair_buffer $load] && [leaf_order_scan_only $load]} continue
      set only 0
      break
    }
  }
  set ::leaf_order_scan_only($name) $only
  return $only
}

# Follow a scan input back through repair buffers to what drives it
# Returns the kind (flop or end), the flop instance or the chain end's pin or port, and the buffers
# on the way, nearest the input first.
proc leaf_order_source {term} {
  set net [$term getNet]
  set buffers {}
  while 1 {
    if {$net eq "NULL"} { error "scan leaf order: [leaf_order_term_name $term] is open" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list end $bterm $buffers] }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} {
      error "scan leaf order: [$net getName] ahead of [leaf_order_term_name $term] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[leaf_order_is_flop $inst]} { return [list flop $inst $buffers] }
    if {[regexp {^scan_in\d+_buffer$} [$inst getName]] || [[$inst getMaster] isBlock]} {
      return [list end $driver $buffers]
    }

    # Stop at an inverter, since re-stitching around it would turn the chain's polarity
    if {[regexp {^(INV|CKINV)} $master]} {
      error "scan leaf order: inverter [$inst getName] ($master) on the scan path into [leaf_order_term_name $term]"
    }
    if {![leaf_order_is_repair_buffer $inst] || [llength $buffers] > 64} {
      error "scan leaf order: [leaf_order_term_name $term] is driven by [$inst getName] ($master),\
        which is no scan flop, buffer or chain end"
    }
    lappend buffers $inst
    set net [[leaf_order_signal $inst Input] getNet]
  }
}

# Trace every segment from its start, as {start end flops paths}
# A segment of n flops has n + 1 paths, the buffers on each link from the start to the end.
proc leaf_order_segments {} {
  set flops {}
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[leaf_order_is_flop $inst]} {
      lappend flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [leaf_order_is_end $iterm]} { lappend ends $iterm }
    }
  }

  # Link every flop and chain end to its source
  set next {}
  set firsts {}
  foreach inst $flops {
    lassign [leaf_order_source [$inst findITerm SI]] kind source buffers
    if {$kind eq "end"} {
      lappend firsts [list $source $inst $buffers]
      continue
    }
    set key [$source getName]
    if {[dict exists $next $key]} {
      error "scan leaf order: [$source getName] drives both [[lindex [dict get $next $key] 0] getName] and [$inst getName]"
    }
    dict set next $key [list $inst $buffers]
  }
  set lasts {}
  foreach term $ends {
    lassign [leaf_order_source $term] kind source buffers
    if {$kind eq "end"} continue
    set key [$source getName]
    if {[dict exists $next $key] || [dict exists $lasts $key]} {
      error "scan leaf order: [$source getName] drives [leaf_order_term_name $term] and another scan input"
    }
    dict set lasts $key [list $term $buffers]
  }

  # Walk each segment to its end
  set segments {}
  set count 0
  foreach first $firsts {
    lassign $first start inst buffers
    set order [list $inst]
    set paths [list $buffers]
    while {[dict exists $next [$inst getName]]} {
      lassign [dict get $next [$inst getName]] inst buffers
      lappend order $inst
      lappend paths $buffers
      if {[llength $order] > [llength $flops]} { error "scan leaf order: loop from [leaf_order_term_name $start]" }
    }
    if {![dict exists $lasts [$inst getName]]} {
      error "scan leaf order: the segment from [leaf_order_term_name $start] stops at [$inst getName], short of a chain end"
    }
    lassign [dict get $lasts [$inst getName]] end buffers
    lappend paths $buffers
    lappend segments [list $start $end $order $paths]
    incr count [llength $order]
  }
  if {$count != [llength $flops]} {
    error "scan leaf order: [expr {[llength $flops] - $count}] scan flops lie on no segment from a chain end"
  }
  return $segments
}

# Check that a flop's D is fed from a first stage's QN, through at most three buffers or inverters
proc leaf_order_feeds {first second} {
  set target [[$second findITerm D] getNet]
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$target in $nets} { return 1 }
    set deeper {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set output [[leaf_order_signal [$iterm getInst] Output] getNet]
        if {$output ne "NULL"} { lappend deeper $output }
      }
    }
    set nets $deeper
  }
  return 0
}

# Group a segment's flops into units, a synchronizer's two stages making one
proc leaf_order_units {order} {
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![regexp {(^|/)stage1(\\?\[|\$|$)} [$inst getName]]} {
      lappend units [list $inst]
      continue
    }
    set second [lindex $order [expr {$index + 1}]]
    if {$second eq "" || ![leaf_order_feeds $inst $second]} {
      error "scan leaf order: [$inst getName] is not directly ahead of its second stage"
    }
    lappend units [list $inst $second]
    incr index
  }
  return $units
}

proc leaf_order_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan leaf order: [$inst getName] has no clock" }
  return [$net getName]
}

proc leaf_order_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Count links across leaves and measure the wire, end links included
proc leaf_order_measure {start end order} {
  set crossings 0
  set length 0
  set position [leaf_order_term_xy $start]
  set leaf ""
  foreach inst $order {
    set here $::leaf_order_xy([$inst getName])
    incr length [leaf_order_distance $position $here]
    set position $here
    if {$leaf ne "" && $::leaf_order_net([$inst getName]) ne $leaf} { incr crossings }
    set leaf $::leaf_order_net([$inst getName])
  }
  incr length [leaf_order_distance $position [leaf_order_term_xy $end]]
  return [list $crossings [ord::dbu_to_microns $length]]
}

proc leaf_order_entry {unit} {
  return $::leaf_order_xy([[lindex $unit 0] getName])
}

proc leaf_order_exit {unit} {
  return $::leaf_order_xy([[lindex $unit end] getName])
}

proc leaf_order_path_length {from units to} {
  set length 0
  set position $from
  foreach unit $units {
    incr length [leaf_order_distance $position [leaf_order_entry $unit]]
    set position [leaf_order_exit $unit]
  }
  return [expr {$length + [leaf_order_distance $position $to]}]
}

proc leaf_order_reverse {items first last} {
  return [concat [lrange $items 0 [expr {$first - 1}]] [lreverse [lrange $items $first $last]] \
    [lrange $items [expr {$last + 1}] end]]
}

# Untangle a walk of units by 2-opt, from a fixed point toward a target
# Each trial is measured whole, since a synchronizer is entered at one flop and left at another. That
# costs the cube of the count, so a group of more than 32 units keeps its nearest-first walk.
proc leaf_order_untangle_units {from units to} {
  set count [llength $units]
  if {$count > 32} { return $units }
  set best [leaf_order_path_length $from $units $to]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set trial [leaf_order_reverse $units $first $last]
        set length [leaf_order_path_length $from $trial $to]
        if {$length < $best} {
          set best $length
          set units $trial
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $units
}

# Untangle a walk of points by 2-opt, with both ends fixed
proc leaf_order_untangle_points {from points to} {
  set all [concat [list $from] $points [list $to]]
  set count [llength $points]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count} {incr first} {
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        set before [lindex $all [expr {$first - 1}]]
        set after [lindex $all [expr {$last + 1}]]
        set gain [expr {[leaf_order_distance $before [lindex $all $first]] + [leaf_order_distance [lindex $all $last] $after]
          - [leaf_order_distance $before [lindex $all $last]] - [leaf_order_distance [lindex $all $first] $after]}]
        if {$gain > 0} {
          set all [leaf_order_reverse $all $first $last]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $all 1 end-1]
}

proc leaf_order_centroid {units} {
  set x 0
  set y 0
  foreach unit $units {
    lassign [leaf_order_entry $unit] unit_x unit_y
    incr x $unit_x
    incr y $unit_y
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

proc leaf_order_nearest {from units} {
  set walk {}
  set position $from
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [leaf_order_distance $position [leaf_order_entry $unit]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend walk $unit
    set units [lreplace $units $best $best]
    set position [leaf_order_exit $unit]
  }
  return $walk
}

# Order the units between a segment's kept first and last flop, leaf by leaf
# Median rank keeps the stitched sweep from start to end, and 2-opt on leaf centres removes its crossings.
proc leaf_order_walk {units from to head tail} {
  set groups {}
  set rank 0
  foreach unit $units {
    dict lappend groups $::leaf_order_net([[lindex $unit 0] getName]) [list $rank $unit]
    incr rank
  }
  set ranked {}
  dict for {leaf members} $groups {
    lappend ranked [list [lindex $members [expr {[llength $members] / 2}] 0] $leaf]
  }
  set centres {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set leaf [lindex $entry 1]
    dict set groups $leaf [lmap member [dict get $groups $leaf] {lindex $member 1}]
    lappend centres [list {*}[leaf_order_centroid [dict get $groups $leaf]] $leaf]
  }

  # Hold the kept flops' leaves at the ends of the sweep
  # The links beside the kept flops can then stay inside a leaf.
  set front {}
  set back {}
  set inner {}
  foreach centre $centres {
    if {[lindex $centre 2] eq $head} {
      set front [list $centre]
    } elseif {[lindex $centre 2] eq $tail} {
      set back [list $centre]
    } else {
      lappend inner $centre
    }
  }
  set inner_from [expr {[llength $front] ? [lrange [lindex $front 0] 0 1] : $from}]
  set inner_to [expr {[llength $back] ? [lrange [lindex $back 0] 0 1] : $to}]
  set centres [concat $front [leaf_order_untangle_points $inner_from $inner $inner_to] $back]

  # Walk each leaf nearest first, then untangle it toward the next leaf
  set position $from
  set order {}
  foreach centre $centres next [lrange $centres 1 end] {
    set leaf [lindex $centre 2]
    set target [expr {$next eq "" ? $to : [lrange $next 0 1]}]

    # Put a synchronizer whose second stage is on another leaf last in its group
    # Its link out of the leaf then stands where the walk leaves the leaf anyway.
    set staying {}
    set leaving {}
    foreach unit [dict get $groups $leaf] {
      if {$::leaf_order_net([[lindex $unit end] getName]) eq $leaf} {
        lappend staying $unit
      } else {
        lappend leaving $unit
      }
    }
    set staying [leaf_order_nearest $position $staying]
    if {[llength $leaving]} {
      set from [expr {[llength $staying] ? [leaf_order_exit [lindex $staying end]] : $position}]
      set leaving [leaf_order_nearest $from $leaving]
      set target [leaf_order_entry [lindex $leaving 0]]
    }
    set staying [leaf_order_untangle_units $position $staying $target]
    foreach unit [concat $staying $leaving] { lappend order {*}$unit }
    set position $::leaf_order_xy([[lindex $order end] getName])
  }
  return $order
}

proc leaf_order_label {start} {
  if {![leaf_order_is_port $start] && [regexp {^scan_in(\d+)_buffer$} [[$start getInst] getName] -> index]} {
    return "chain $index"
  }
  return "segment from [leaf_order_term_name $start]"
}

# Re-stitch one segment to a new order
# Only links whose driver changes are re-stitched. Their scan-only buffers are removed, and a buffer
# that also drives functional pins is kept.
proc leaf_order_stitch {segment order} {
  lassign $segment start end old paths
  set block [ord::get_db_block]

  # Map each load to its old source and path
  set old_source {}
  set old_path {}
  set source [leaf_order_term_name $start]
  set index 0
  foreach inst $old {
    dict set old_source [$inst getName] $source
    dict set old_path [$inst getName] [lindex $paths $index]
    set source [$inst getName]
    incr index
  }
  dict set old_source end $source
  dict set old_path end [lindex $paths end]

  # Find the changed links
  set changes {}
  set source [leaf_order_term_name $start]
  set net [$start getNet]
  foreach key [concat [lmap inst $order {$inst getName}] end] {
    if {[dict get $old_source $key] ne $source} {
      set load [expr {$key eq "end" ? $end : [[$block findInst $key] findITerm SI]}]
      lappend changes [list $load $net [dict get $old_path $key]]
    }
    if {$key ne "end"} {
      set output [[$block findInst $key] findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${key}_scan_out"]
        $output connect $net
      }
      set source $key
    }
  }

  # Remove the changed links and their scan-only buffers
  set removed {}
  foreach change $changes {
    lassign $change load net buffers
    $load disconnect
    foreach buffer $buffers {
      if {[leaf_order_scan_only $buffer]} { lappend removed $buffer }
    }
  }
  set touched {}
  foreach buffer $removed {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
    }
  }
  foreach buffer $removed { odb::dbInst_destroy $buffer }
  foreach net [lsort -unique $touched] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }

  # Connect the new links
  foreach change $changes {
    lassign $change load net
    $load connect $net
  }
  return [list [llength $changes] [llength $removed] [lmap change $changes {leaf_order_term_name [lindex $change 0]}]]
}

# Trace every chain again and compare it with the planned order
# Returns the count of first and last flops found in their old places.
proc leaf_order_check {plans} {
  if {[catch {leaf_order_segments} segments]} {
    error "scan leaf order: chain check failed, [regsub {^scan leaf order: } $segments {}]"
  }
  set found {}
  foreach segment $segments {
    dict set found [leaf_order_term_name [lindex $segment 0]] $segment
  }
  if {[dict size $found] != [llength $plans]} {
    error "scan leaf order: chain check failed, [dict size $found] segments where [llength $plans] were planned"
  }
  set kept 0
  foreach plan $plans {
    lassign $plan start end names before direct
    if {![dict exists $found $start]} { error "scan leaf order: chain check failed, no segment from $start" }
    lassign [dict get $found $start] found_start found_end order paths
    set got [lmap inst $order {$inst getName}]
    if {[leaf_order_term_name $found_end] ne $end} {
      error "scan leaf order: chain check failed, the segment from $start ends at [leaf_order_term_name $found_end], not $end"
    }
    if {[lsort $got] ne [lsort $before] || [llength $got] != [llength $before]} {
      error "scan leaf order: chain check failed, the segment from $start holds other flops than before"
    }
    if {[lindex $got 0] ne [lindex $before 0] || [lindex $got end] ne [lindex $before end]} {
      error "scan leaf order: chain check failed, the segment from $start runs from [lindex $got 0] to\
        [lindex $got end], not from [lindex $before 0] to [lindex $before end]"
    }
    incr kept [llength [lsort -unique [list [lindex $got 0] [lindex $got end]]]]
    if {$got ne $names} {
      error "scan leaf order: chain check failed, the segment from $start is not in the planned order"
    }
    set loads [concat [lmap name $got {string cat $name /SI}] [list $end]]
    foreach load $loads buffers $paths {
      if {$load in $direct && [llength $buffers]} {
        error "scan leaf order: chain check failed, $load is re-stitched but reached through [[lindex $buffers 0] getName]"
      }
    }
  }
  return $kept
}

# Trace, plan, re-stitch and check
proc leaf_order_run {} {
  set named {}
  foreach segment [leaf_order_segments] {
    lappend named [list [leaf_order_term_name [lindex $segment 0]] $segment]
  }
  set segments [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  puts "Scan leaf order: [llength $segments] segments traced"
  array unset ::leaf_order_scan_only
  array unset ::leaf_order_xy
  array unset ::leaf_order_net
  foreach segment $segments {
    foreach inst [lindex $segment 2] {
      set ::leaf_order_xy([$inst getName]) [leaf_order_center $inst]
      set ::leaf_order_net([$inst getName]) [leaf_order_leaf $inst]
    }
  }

  # Plan every segment before any change
  # A bad chain then stops the script with the database untouched. The first and last unit stay in
  # place, since the last flop drives the scan_out port buffer or a block's scan_in pin and a
  # functional register moved there costs that path its setup margin.
  set plans {}
  set short 0
  foreach segment $segments {
    lassign $segment start end old
    set units [leaf_order_units $old]
    if {[llength $units] < 3} {
      set order $old
      incr short
    } else {
      set first [lindex $units 0]
      set last [lindex $units end]
      set middle [leaf_order_walk [lrange $units 1 end-1] [leaf_order_exit $first] [leaf_order_entry $last] \
        $::leaf_order_net([[lindex $first end] getName]) $::leaf_order_net([[lindex $last 0] getName])]
      set order [concat $first $middle $last]
    }
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $old {$inst getName}]]} {
      error "scan leaf order: the new order of [leaf_order_label $start] lost or doubled flops"
    }
    foreach buffers [lindex $segment 3] {
      foreach buffer $buffers { leaf_order_scan_only $buffer }
    }
    lappend plans [list $segment $order]
  }

  # Re-stitch and report each segment
  set checks {}
  set flops 0
  set crossed {0 0}
  set restitched 0
  set buffers 0
  foreach plan $plans {
    lassign $plan segment order
    lassign $segment start end old
    lassign [leaf_order_measure $start $end $old] crossed_before length_before
    lassign [leaf_order_measure $start $end $order] crossed_after length_after
    lassign [leaf_order_stitch $segment $order] links removed direct
    puts [format "Scan leaf order: %s, %d flops, %d links, %d -> %d across leaves, %.1f -> %.1f um,\
      %d re-stitched, %d scan buffers removed" [leaf_order_label $start] [llength $order] \
      [expr {[llength $order] + 1}] $crossed_before $crossed_after $length_before $length_after $links $removed]
    lappend checks [list [leaf_order_term_name $start] [leaf_order_term_name $end] \
      [lmap inst $order {$inst getName}] [lmap inst $old {$inst getName}] $direct]
    incr flops [llength $order]
    set crossed [list [expr {[lindex $crossed 0] + $crossed_before}] [expr {[lindex $crossed 1] + $crossed_after}]]
    incr restitched $links
    incr buffers $removed
  }
  puts [format "Scan leaf order: %d segments, %d flops, %d -> %d links across leaves, %d re-stitched,\
    %d scan buffers removed" [llength $plans] $flops {*}$crossed $restitched $buffers]

  set kept [leaf_order_check $checks]
  puts "Scan leaf order: every chain checked from its start to its end"
  puts "Scan leaf order: $kept first and last flops kept in place, $short segments too short to re-order"
}

leaf_order_run
