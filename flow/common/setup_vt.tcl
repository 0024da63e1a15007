# Setup ECO by threshold voltage on the routed base

# Swap every RVT cell on a path under the setup margin to its LVT twin. The twin has the same
# footprint and pins, so the placement, the routing and the parasitics of the routed database stay
# as they are. A swapped cell that then lies on a path under the hold margin goes back. The base
# uses LVT and RVT only, and leaves SLVT to the clock raise.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set setup_margin $::env(VT_ECO_SETUP_MARGIN)
set hold_margin $::env(VT_ECO_HOLD_MARGIN)

# Read the extracted parasitics at each corner
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc vt_report {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "setup ECO %-8s %-4s setup WNS %8.2f TNS %9.2f  hold WNS %8.2f TNS %9.2f" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc path_instances {paths} {
  set found {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

proc lvt_twin {master} {
  if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
}

vt_report before

# Swap and check hold, until no path under the margin has an RVT cell left
set swapped {}
set kept {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set count 0
  dict for {name inst} [path_instances $failing] {
    if {[dict exists $swapped $name] || [dict exists $kept $name]} continue
    set twin [lvt_twin [[$inst getMaster] getName]]
    if {$twin eq "NULL"} continue
    set master [$inst getMaster]
    if {![$inst swapMaster $twin]} continue
    dict set swapped $name $master
    incr count
  }
  set reverted 0
  set holding [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  dict for {name inst} [path_instances $holding] {
    if {![dict exists $swapped $name]} continue
    $inst swapMaster [dict get $swapped $name]
    dict unset swapped $name
    dict set kept $name 1
    incr reverted
  }
  puts "setup ECO: pass $pass: [llength $failing] endpoints under $setup_margin ps, $count cells to LVT,\
    $reverted back to RVT for hold"
  if {!$count && !$reverted} break
}
vt_report after
puts "setup ECO: [dict size $swapped] cells swapped from RVT to LVT"

# Hold ECO by threshold voltage
# Swap LVT cells on a fast-corner path under the hold target to their RVT twins, the launching
# flop first, and keep a swap only while every path through the cell keeps the setup margin. The
# repair's estimate leaves up to 9.6 ps on the routed cluster of release 1.2, where the margin
# below 18 ps keeps the repair buffers within budget, so the last few endpoints are met here.
proc rvt_twin {master} {
  if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}

proc instance_setup {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

if {[info exists ::env(VT_ECO_HOLD_TARGET)] && $::env(VT_ECO_HOLD_TARGET) ne ""} {
  set hold_target $::env(VT_ECO_HOLD_TARGET)
  set slowed {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set holding [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_target]
    set count 0
    dict for {name inst} [path_instances $holding] {
      if {[dict exists $slowed $name] || [dict exists $swapped $name]} continue
      set twin [rvt_twin [[$inst getMaster] getName]]
      if {$twin eq "NULL"} continue
      set master [$inst getMaster]
      if {![$inst swapMaster $twin]} continue
      if {[instance_setup $inst] < $setup_margin} {
        $inst swapMaster $master
        continue
      }
      dict set slowed $name $master
      incr count
    }
    puts "hold ECO: pass $pass: [llength $holding] endpoints under $hold_target ps, $count cells to RVT"
    if {!$count} break
  }
  vt_report hold
  puts "hold ECO: [dict size $slowed] cells swapped from LVT to RVT"
}

# The final report extracts and writes the final database again from this one
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
