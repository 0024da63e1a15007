# Bank placement

source [file join [file dirname [info script]] bank_plan.tcl]

# Place each bank flush with its side of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach entry [plan_banks $block] {
  lassign $entry inst column orient bottom
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$column eq "west"} {
    set x [expr {[$core xMin] / double($dbu)}]
  } else {
    set x [expr {[$core xMax] / double($dbu) - $width}]
  }
  set y [expr {[$core yMin] / double($dbu) + $bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %s: %s %s at (%.3f, %.3f)" [$inst getName] $column $orient $x $y]
}
