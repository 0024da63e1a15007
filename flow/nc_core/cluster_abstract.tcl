# Cluster abstract

# The session loads exactly one corner. With two loaded, write_timing_model gives the fast view
# the slow corner's clock-to-output, which hides hold misses at the top.
set corners $::env(CORNERS)
if {[llength $corners] != 1} { error "cluster abstract: load one corner, not $corners" }
set view_corner [lindex $corners 0]

# Read the routed cluster and its extracted parasitics. A trial of the top can start from the
# cluster's tree stage (ABSTRACT_ODB = 4_cts.odb), with placement estimates in place of the SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_odb [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$source_odb
if {$source_odb eq "6_final.odb"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "Cluster abstract: from $source_odb with placement estimates, for a trial only"
}

# Read the constraints without set_driving_cell. write_timing_model folds an input's driver into
# every arc from it, and the top already times its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "Cluster abstract: left out set_driving_cell [lrange $args 0 3]"
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Time through the built tree, so that the views carry its insertion delay
set_propagated_clock [all_clocks]
report_wns -digits 1
report_worst_slack -min -digits 1

# Write the timing view
set name $::env(DESIGN_NAME)
set lib $::env(RESULTS_DIR)/${name}_$view_corner.lib
write_timing_model -library_name ${name}_$view_corner $lib
puts "Cluster abstract: $lib"

# Check that the supply pins are the M6 straps
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $layers] ne "M6"} {
    error "cluster abstract: supply pin [$bterm getName] is on [dict keys $layers], not M6"
  }
}

# Write the physical view
set lef $::env(RESULTS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "Cluster abstract: $lef"
