# Supply bump feed points

# Usage: openroad -exit scripts/bump_sources.tcl with BUMP_ODB (nc_core's floorplan or later) and
# BUMP_TOML (the file to write) in the environment.
#
# Each rail has a bump every 50 um in both directions, and the two rails' arrays are offset by half
# a pitch. A bump's 16 um pad lands on the M9 straps of its rail below it, so every strap that
# crosses the pad is fed at four points along its overlap. The straps of a rail stand
# 21.6 um apart, so a bump that would fall between two of them is moved across onto the nearer.
set pitch 50.0
set pad 16.0
set offsets {VDD 25.0 VSS 50.0}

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

# Move a point across the straps onto the centre line of the nearest one
proc snap_to_strap {boxes x y} {
  global dbu
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set centre [expr {($horizontal ? ($y0 + $y1) : ($x0 + $x1)) / 2.0 / $dbu}]
    set distance [expr {abs($centre - ($horizontal ? $y : $x))}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $centre] }
  }
  set centre [lindex $best 1]
  return [expr {$horizontal ? [list $x $centre] : [list $centre $y]}]
}

set output [open $::env(BUMP_TOML) w]
puts $output "# Supply bump feed points of nc_core, written by scripts/bump_sources.tcl; do not edit"
puts $output ""
puts $output "\[power\]"
set half [expr {$pad / 2}]
dict for {rail offset} $offsets {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "bump sources: no net $rail" }
  set boxes [strap_boxes $net]
  if {![llength $boxes]} { error "bump sources: $rail has no M9 straps" }

  set points {}
  set bumps 0
  for {set x $offset} {$x + $half <= $die_x} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $half <= $die_y} {set y [expr {$y + $pitch}]} {
      lassign [snap_to_strap $boxes $x $y] x y
      set pad_box [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
        [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
      set landed 0
      foreach box $boxes {
        set x0 [expr {max([lindex $box 0], [lindex $pad_box 0])}]
        set y0 [expr {max([lindex $box 1], [lindex $pad_box 1])}]
        set x1 [expr {min([lindex $box 2], [lindex $pad_box 2])}]
        set y1 [expr {min([lindex $box 3], [lindex $pad_box 3])}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        # Feed the overlap at four points along the strap
        for {set step 0} {$step < 4} {incr step} {
          set fraction [expr {($step + 0.5) / 4}]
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
      if {!$landed} { error "bump sources: the $rail bump at ($x, $y) lands on no strap" }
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
