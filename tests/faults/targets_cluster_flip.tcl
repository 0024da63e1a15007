# Cluster facing north

# Mirror u_cluster1 about its horizontal axis, which turns its pins to the north edge
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst u_cluster1]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
puts "fault: u_cluster1 now [$inst getOrient]"
write_db $::env(FAULT_OUT)
