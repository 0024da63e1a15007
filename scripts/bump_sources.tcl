# Supply bump feed points

# Usage: openroad -exit scripts/bump_sources.tcl with BUMP_ODB (nc_core's floorplan or later) and
# BUMP_TOML (the file to write) in the environment.

# Bump array that the block assumes, in um from the die's origin. Each rail has a bump every
# bump_pitch in both directions, on the centres given by its offset, and only pads that lie wholly
# on the die are counted.
set bump_pitch 50.0
set pad_size 16.0
set rail_offsets {VDD {25.0 25.0} VSS {50.0 50.0}}

# A pad joins every M9 strap of its rail that it crosses, over the whole overlap, so each overlap
# is fed at points no further apart than this.
set feed_step 2.0

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# Collect each rail's M9 strap boxes
proc strap_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set output [open $::env(BUMP_TOML) w]
puts $output "# Supply bump feed points of nc_core, written by scripts/bump_sources.tcl; do not edit"
puts $output [format "# Bumps every %.1f um, %.1f um pads, fed at most %.1f um apart along each strap" \
  $bump_pitch $pad_size $feed_step]
puts $output ""
puts $output "\[power\]"
set half [expr {$pad_size / 2}]
dict for {rail offset} $rail_offsets {
  lassign $offset offset_x offset_y
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "bump sources: no net $rail" }
  set boxes [strap_boxes $net]
  if {![llength $boxes]} { error "bump sources: $rail has no M9 straps" }

  # Place the pads and feed each strap under them along its overlap
  set points {}
  set bumps 0
  for {set x $offset_x} {$x + $half <= $die_x} {set x [expr {$x + $bump_pitch}]} {
    if {$x - $half < 0} continue
    for {set y $offset_y} {$y + $half <= $die_y} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $half < 0} continue
      set pad_box [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
        [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
      set landed 0
      foreach box $boxes {
        set x0 [expr {max([lindex $box 0], [lindex $pad_box 0])}]
        set y0 [expr {max([lindex $box 1], [lindex $pad_box 1])}]
        set x1 [expr {min([lindex $box 2], [lindex $pad_box 2])}]
        set y1 [expr {min([lindex $box 3], [lindex $pad_box 3])}]
        if {$x0 >= $x1 || $y0 >= $y1} continue

        # Only a strap that crosses the pad whole counts
        set strap_width [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
        if {min($x1 - $x0, $y1 - $y0) < $strap_width} continue
        set along [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
        set count [expr {int(ceil($along / $feed_step))}]
        for {set step 0} {$step < $count} {incr step} {
          set fraction [expr {($step + 0.5) / $count}]
          if {$x1 - $x0 > $y1 - $y0} {
            set point_x [expr {($x0 + $fraction * ($x1 - $x0)) / $dbu}]
            set point_y [expr {($y0 + $y1) / 2.0 / $dbu}]
          } else {
            set point_x [expr {($x0 + $x1) / 2.0 / $dbu}]
            set point_y [expr {($y0 + $fraction * ($y1 - $y0)) / $dbu}]
          }
          lappend points [format {["M9", %.3f, %.3f]} $point_x $point_y]
        }
        incr landed
      }

      # The grid must put a strap of the rail under every pad
      if {!$landed} { error "bump sources: the $rail pad at ($x, $y) crosses no M9 strap of its rail" }
      incr bumps
    }
  }
  puts "bump sources: $rail $bumps bumps, [llength $points] feed points"
  puts $output "sources.$rail = \["
  puts $output "  [join $points ",\n  "],"
  puts $output "\]"
}
close $output
puts "bump sources: wrote $::env(BUMP_TOML)"
