# Scan flop swap

# Replace each plain flop by its scan twin of the same size and Vt (DFFHQNxN by SDFHxN, DFFLQNxN by
# SDFLxN) and connect SE to scan_en. scan_replace does not work on ASAP7, so this is done in odb.
# SI stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan swap: no scan_en port" }
set enable_net [$enable_port getNet]

# Collect the flops first, since the loop destroys instances
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    lappend flops [list $inst "SDF${edge}x${size}_ASAP7_75t_${vt}"]
  } elseif {[regexp {^DFF} $master]} {
    dict incr kept $master
  }
}

# Swap in place, keeping name, nets, location and status
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "scan swap: no master $scan_name" }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
}

puts "Scan swap: [llength $flops] flops replaced by scan flops"
dict for {master count} $kept {
  puts "Scan swap: $count $master kept, it has no scan twin"
}
