# nc_core pins

source [file join [file dirname [info script]] pin_plan.tcl]

# Pins take every fourth track of the kit's pin layers, M5 on the south edge and M4 on the west
# edge, which leaves three free tracks between two pins for their escapes. The router band's 264
# pins then span about 51 um. M7 is left to the supply straps. ORFS sources this file inside a
# procedure, so the track grid is declared global for on_track.
global track_offset track_pitch
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {4 * $track_pitch}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Expand the groups into bits, lowest bit first, with a free slot between groups
proc pin_slots {block groups} {
  set slots {}
  foreach {group names} $groups {
    if {[llength $slots]} { lappend slots {} }
    foreach name $names {
      set bits {}
      foreach bterm [$block getBTerms] {
        set pin [$bterm getName]
        if {$pin eq $name} {
          lappend bits [list -1 $pin]
        } elseif {[regexp [format {^%s\[(\d+)\]$} $name] $pin -> bit]} {
          lappend bits [list $bit $pin]
        }
      }
      if {![llength $bits]} { error "pin plan: no port $name" }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend slots [lindex $bit 1]
      }
    }
  }
  return $slots
}

proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

set band [pin_slots $block $router_band]
set west [pin_slots $block $west_edge]

# Refuse a signal port that the plan leaves out
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pin [$bterm getName]
  if {$pin ni $band && $pin ni $west} { error "pin plan: port $pin has no slot" }
}

# Center clk and rst_n on the south edge
set center_slot [expr {([lsearch -exact $band clk] + [lsearch -exact $band rst_n]) / 2.0}]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set start [on_track [expr {$center - $center_slot * $pin_pitch}]]
set bottom [expr {[$die yMin] / double($dbu)}]
set index 0
foreach pin $band {
  if {$pin ne {}} {
    place_pin -pin_name $pin -layer M5 -location [list [expr {$start + $index * $pin_pitch}] $bottom] \
      -pin_size {0.024 0.288} -force_to_die_boundary
  }
  incr index
}
puts [format "Pins: router band of %d slots on M5, x = %.3f to %.3f um" [llength $band] $start \
  [expr {$start + ([llength $band] - 1) * $pin_pitch}]]

# Stack the register and test pins up the west edge, from one 2.16 um step above the core's lower edge
set lowest [on_track [expr {[$core yMin] / double($dbu) + 2.16}]]
set left [expr {[$die xMin] / double($dbu)}]
set index 0
foreach pin $west {
  if {$pin ne {}} {
    place_pin -pin_name $pin -layer M4 -location [list $left [expr {$lowest + $index * $pin_pitch}]] \
      -pin_size {0.288 0.024} -force_to_die_boundary
  }
  incr index
}
puts [format "Pins: west edge of %d slots on M4, y = %.3f to %.3f um" [llength $west] $lowest \
  [expr {$lowest + ([llength $west] - 1) * $pin_pitch}]]
