# Cluster pin plan

# Every pin is on the south edge, on M5. West to east: upward bus, clock, command bus centered on
# the edge, then reset, test and scan. A free slot separates the groups.
set groups {
  up      {up_credit up_valid up_kind up_addr up_data}
  clock   {clk}
  command {cmd_valid cmd_kind cmd_lane cmd_addr cmd_data cmd_credit idle}
  test    {rst_n test_mode scan_en scan_in scan_out}
}
set layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {4 * $track_pitch}]

# Order the signal pins by group, bus and bit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slots {}
set placed {}
set center_slot 0
foreach {group names} $groups {
  if {[llength $slots]} { lappend slots {} }
  set first [llength $slots]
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
      lappend placed [lindex $bit 1]
    }
  }
  if {$group eq "command"} { set center_slot [expr {($first + [llength $slots] - 1) / 2.0}] }
}

# Refuse a signal port that the plan leaves out
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pin plan: port [$bterm getName] has no slot" }
}

# Place the slots on M5 tracks with the command bus centered
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set start [expr {$center - $center_slot * $pin_pitch}]
set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
set bottom [expr {[$die yMin] / double($dbu)}]
set index 0
foreach pin $slots {
  if {$pin ne {}} {
    place_pin -pin_name $pin -layer $layer -location [list [expr {$start + $index * $pin_pitch}] $bottom] \
      -pin_size {0.024 0.288} -force_to_die_boundary
  }
  incr index
}
puts [format "Pin plan: %d pins from x = %.3f to %.3f um" [llength $placed] $start \
  [expr {$start + ([llength $slots] - 1) * $pin_pitch}]]
