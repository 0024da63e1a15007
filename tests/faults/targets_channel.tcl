# Outer cluster moved out

# Move u_cluster3 5 um further east, which widens its channel to about 15 um
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst u_cluster3]
set shift [expr {5 * [$block getDbUnitsPerMicron]}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
$inst setPlacementStatus FIRM
puts "fault: u_cluster3 moved from x = $x to [lindex [$inst getLocation] 0]"
write_db $::env(FAULT_OUT)
