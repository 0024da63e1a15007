# Setup slack of the fire paths, one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Collect each lane's launch and capture pins by instance name
set block [ord::get_db_block]
proc lane_pins {lane pattern pin} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set prefix "g_lane\\\[$lane\\\].u_lane/u_acc/"
    if {[string first $prefix $name] == 0 && [string match $pattern [string range $name [string length $prefix] end]]} {
      lappend pins [sta::find_pin "$name/$pin"]
    }
  }
  if {![llength $pins]} { error "fire paths: lane $lane has no $pattern" }
  return $pins
}

set worst {}
foreach lane {0 1 2 3 4 5 6 7} {
  set starts [concat [lane_pins $lane "add_word*" CLK] [lane_pins $lane "fire_leak*" CLK] \
    [lane_pins $lane "fire_threshold*" CLK]]
  foreach {group pattern} {write_data "write_data*" spike_mask "spike_mask*"} {
    set paths [find_timing_paths -from $starts -to [lane_pins $lane $pattern D] -path_delay max \
      -group_path_count 1]
    if {![llength $paths]} { error "fire paths: no path in lane $lane to $group" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "fire paths lane %d to %-10s worst setup %8.2f ps  from %s to %s" $lane $group $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend worst $slack
  }
}
puts [format "fire paths worst setup %.2f ps over every lane" [lindex [lsort -real $worst] 0]]
