# Cluster reset register clones

# One register drives the four clusters' rst_n, and a cluster's pin fans out to all its flops, so
# the far clusters miss their input budget across the strip. Each of clusters 1 to 3 gets a copy of
# the register and of its output inverter, placed below its own pin. Synthesis merges such copies
# when they are written in the RTL, so they are made here.
set block [ord::get_db_block]

proc clone_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "reset clone: [$net getName] has no driver"
}

# Trace cluster 0's reset back to its register
set cluster [$block findInst u_cluster0]
if {$cluster eq "NULL"} { error "reset clone: no u_cluster0" }
set net [[$cluster findITerm rst_n] getNet]
set register NULL
set inverter NULL
for {set depth 0} {$depth < 8} {incr depth} {
  set driver [clone_driver $net]
  set master [[$driver getMaster] getName]
  if {[string match SDF* $master]} {
    set register $driver
    break
  }
  if {[string match INV* $master]} { set inverter $driver }
  if {![regexp {^(INV|BUF)} $master]} { error "reset clone: [$driver getName] ($master) drives the cluster reset" }
  set net [[$driver findITerm A] getNet]
}
if {$register eq "NULL" || $inverter eq "NULL"} { error "reset clone: no register and inverter behind u_cluster0/rst_n" }
puts "Reset clone: [$register getName] and [$inverter getName] drive the cluster resets"

# Copy them below each other cluster's pin
set core [$block getCoreArea]
set below [ord::microns_to_dbu 4]
foreach index {1 2 3} {
  set cluster [$block findInst u_cluster$index]
  set pin [[$cluster findITerm rst_n] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {max([$core yMin], [$pin yMin] - $below)}]

  set copy [odb::dbInst_create $block [$register getMaster] "[$register getName]_copy$index"]
  foreach name {D CLK SE} {
    set source [[$register findITerm $name] getNet]
    if {$source ne "NULL"} { [$copy findITerm $name] connect $source }
  }
  set state [odb::dbNet_create $block "cluster_rst_copy${index}_q"]
  [$copy findITerm QN] connect $state

  set copy_inverter [odb::dbInst_create $block [$inverter getMaster] "[$inverter getName]_copy$index"]
  [$copy_inverter findITerm A] connect $state
  set reset [odb::dbNet_create $block "cluster_rst_copy${index}_n"]
  [$copy_inverter findITerm Y] connect $reset

  [$cluster findITerm rst_n] disconnect
  [$cluster findITerm rst_n] connect $reset

  foreach inst [list $copy $copy_inverter] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "Reset clone: u_cluster$index/rst_n from [$copy getName]"
}

# Remove the buffers that fed only the other clusters
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "Reset clone: $removed buffers without a load removed"
