# Two ingress pins swapped

# Exchange the shapes of mesh_in_flit[5] and mesh_in_flit[6]
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set shapes {}
foreach name {mesh_in_flit[5] mesh_in_flit[6]} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach shape $shapes other [lreverse $shapes] {
  set bpin [lindex $shape 0]
  foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
  odb::dbBox_create $bpin {*}[lrange $other 1 end]
}
puts "fault: mesh_in_flit\[5\] and mesh_in_flit\[6\] swapped"
write_db $::env(FAULT_OUT)
