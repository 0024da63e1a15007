# Timing of one level at one corner

suppress_msg 1212
set corner $::env(LEVEL_CORNER)
set out $::env(LEVEL_OUT)
file mkdir $out
puts "level timing: $::env(LEVEL_ODB), $corner corner, $::env(LEVEL_SDC)"

# Read the design and its parasitics
read_db $::env(LEVEL_ODB)
foreach library $::env(LEVEL_LIBS) { read_liberty $library }
read_spef $::env(LEVEL_SPEF)

# Read the constraints after the tree
# The flow's SCAN_CONTROLS_FREE is left unset, so scan_en and test_mode are held as in sign-off.
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Count the instances
set block [ord::get_db_block]
set all 0
set logic 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  incr all
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  incr logic
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr flavours $flavour }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
puts [format "instances: %d, %d without fill, decap and taps; standard cells %d: LVT %d, RVT %d, SLVT %d (%.2f%%)" \
  $all $logic $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "setup WNS %.2f ps, TNS %.2f ps; hold WNS %.2f ps, TNS %.2f ps" $setup_wns $setup_tns $hold_wns $hold_tns]

# Collect the failing setup paths, one for each endpoint
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0 -sort_by_slack]
set on_paths {}
set endpoints [open $out/setup_endpoints.txt w]
set by_group {}
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  puts $endpoints [format "%.2f %s %s" $slack [get_full_name [get_property $end startpoint]] $endpoint]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    if {[$pin is_top_level_port]} continue
    dict set on_paths [get_full_name [$pin instance]] 1
  }
}
close $endpoints

# Sort the instances on failing paths by flavour and kind
set kinds {}
set path_flavours {L 0 R 0 SL 0 other 0}
foreach name [dict keys $on_paths] {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr path_flavours $flavour
  } else {
    dict incr path_flavours other
  }
  regsub {_ASAP7_75t_\w+$} $master {} kind
  regsub {x[0-9p]+(_|$)} $kind {} kind
  dict incr kinds $kind
}
puts [format "failing setup endpoints %d, distinct instances on their paths %d (LVT %d, RVT %d, SLVT %d, other %d)" \
  [llength $ends] [dict size $on_paths] [dict get $path_flavours L] [dict get $path_flavours R] \
  [dict get $path_flavours SL] [dict get $path_flavours other]]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $kinds]
puts "kinds on failing paths: [lrange $ranked 0 29]"
set file [open $out/setup_instances.txt w]
puts $file [join [lsort [dict keys $on_paths]] \n]
close $file

# Count the failing hold endpoints
set hold_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0]
puts "failing hold endpoints [llength $hold_ends]"

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew input_pin} \
  -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $out/hold_paths.rpt
report_tns -digits 2 > $out/tns.rpt

set file [open $out/row.txt w]
puts $file [format "%s\t%.2f\t%.2f\t%d\t%d\t%.2f\t%.2f\t%d\t%d\t%d\t%d" $corner $setup_wns $setup_tns [llength $ends] \
  [dict size $on_paths] $hold_wns $hold_tns [llength $hold_ends] $all $logic [dict get $flavours SL]]
close $file
puts "level timing: done"
