# Black-boxed clusters

# The front end copies the cluster's local parameters onto each black-boxed instance. The cluster
# has no parameters, and OpenROAD reads none on a cell, so they are removed.
set names {}
foreach line [split [tee -q -s result.string dump t:nc_cluster] \n] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    dict set names $name 1
  }
}
foreach name [dict keys $names] {
  setparam -unset $name t:nc_cluster
}
puts "Black-boxed clusters: removed parameters [dict keys $names]"
