# Power by group and unit

# Usage: in an ORFS run session of a level, with CHECK_ODB the database that sign-off read and
# POWER_TABLE its power/instances.tsv (instance, cell, internal, switching, leakage and total
# power in watts). POWER_MACRO_MW is the power that sign-off adds to each memory or block by its
# master's name, and POWER_LABEL tags the lines. Memories and blocks count at those figures.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) [file rootname $::env(CHECK_ODB)].sdc
set label $::env(POWER_LABEL)
set macro_mw [dict create {*}$::env(POWER_MACRO_MW)]
set block [ord::get_db_block]

# Mark the cells of the clock network
set ::clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set ::clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1 }
  }
}

# Name a cell's group
proc power_group {name cell} {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} { return "fill and taps" }
  if {[string match fake* $cell]} { return memories }
  if {[string match nc_cluster* $cell]} { return "clusters, Liberty view" }
  if {[dict exists $::clock_cells $name] || [string match ICG* $cell]} { return "clock network" }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} { return flops }
  regsub {^.*/} $name {} leaf
  if {[regexp {^(BUF|HB)} $cell] && [regexp {^(hold|place|rebuffer|split|wire|max_)[0-9a-z_]*[0-9]+$} $leaf]} {
    return "repair buffers"
  }
  return "combinational logic"
}

# Name a cell's unit by its place in the hierarchy. Memories, blocks, the clock network and
# repair buffers keep their group, since repair puts many buffers at the top of the hierarchy.
proc power_unit {name cell} {
  set group [power_group $name $cell]
  if {$group ni {flops "combinational logic"}} { return $group }
  foreach {pattern unit} {
    {^g_lane\[[0-9]+\]\.u_lane/u_fifo/} "lane FIFO"
    {^g_lane\[[0-9]+\]\.u_lane/u_agu/} generator
    {^g_lane\[[0-9]+\]\.u_lane/u_acc/} accumulator
    {^g_lane\[[0-9]+\]\.u_lane/u_(weight|state)_bank/} "bank wrappers"
    {^g_lane\[[0-9]+\]\.u_lane/} "lane control"
    {^u_spike_packer/} packer
    {^u_(ingress|event_queue|broadcast|layer_table|egress|spike_buffer|regport)/} {}
    {^u_(clk|reg)_reset/} "reset synchronizers"
  } {
    if {[regexp $pattern $name match]} {
      if {$unit eq {}} { regexp {^u_([a-z_]+)/} $name -> unit }
      return $unit
    }
  }
  return [expr {$::env(DESIGN_NAME) eq "nc_cluster" ? "spine and cluster ports" : "top glue"}]
}

# Add up the table
set handle [open $::env(POWER_TABLE)]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power breakdown: unknown header in $::env(POWER_TABLE): $header"
}
set groups [dict create]
set units [dict create]
set flops [dict create]
set lines 0
set total 0.0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "power breakdown: unparsed line $line" }
  lassign $fields name cell internal switching leakage power
  set power [expr {$power * 1e3}]
  if {[dict exists $macro_mw $cell]} { set power [expr {$power + [dict get $macro_mw $cell]}] }
  set group [power_group $name $cell]
  set unit [power_unit $name $cell]
  if {$group eq "flops"} { set flop_unit $unit } else { set flop_unit {} }
  foreach table {groups units flops} key [list $group $unit $flop_unit] {
    if {$key eq {}} continue
    if {![dict exists [set $table] $key]} { dict set $table $key 0.0 }
    dict set $table $key [expr {[dict get [set $table] $key] + $power}]
  }
  set total [expr {$total + $power}]
  incr lines
}
close $handle
if {!$lines} { error "power breakdown: no instance in $::env(POWER_TABLE)" }

# Report both tables
foreach {title table} [list group $groups unit $units "flops in" $flops] {
  foreach key [lsort [dict keys $table]] {
    set value [dict get $table $key]
    puts [format "power %-8s %-8s %-26s %8.3f mW %5.1f%%" $label $title $key $value [expr {100 * $value / $total}]]
  }
}
puts [format "power %-8s total %.3f mW over %d instances" $label $total $lines]
