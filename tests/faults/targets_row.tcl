# Cluster out of the row

# Lift u_cluster2 by one 2.16 um step, so the clusters no longer stand in one row
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst u_cluster2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(2.16 * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus FIRM
puts "fault: u_cluster2 moved from y = $y to [lindex [$inst getLocation] 1]"
write_db $::env(FAULT_OUT)
