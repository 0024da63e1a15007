# Bank clock buffers, by ECO on the routed cluster

# The tree step hangs each bank's clock pins on the nearest leaf of its lane's branch. A bank's
# clock pin loads such a leaf enough that the flops on it see up to 81 ps of clock slew at the
# typical corner, where sign-off allows 60. Each leaf that carries bank clock pins therefore gets
# a buffer that drives those pins alone, and only the leaf nets and the new nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {$buffer_master eq "NULL"} { error "bank clock ECO: no master BUFx12_ASAP7_75t_L" }

# Take the fill out and open the routing for changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Group the banks' clock pins by the leaf net that drives them
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "bank clock ECO: [$inst getName]/[[$iterm getMTerm] getName] is open" }
    dict lappend leaves [$net getName] $iterm
  }
}
puts "bank clock ECO: [dict size $leaves] leaf nets carry bank clock pins"

# Keep every placed cell where it is while the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Give each leaf's bank pins a buffer, beside the pins in the lane's channel
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 3]
set index 0
set touched {}
dict for {name iterms} $leaves {
  set leaf [$block findNet $name]
  set buffer [odb::dbInst_create $block $buffer_master "bank_clock_buffer_$index"]
  set driven [odb::dbNet_create $block "bank_clock_$index"]
  if {$buffer eq "NULL" || $driven eq "NULL"} { error "bank clock ECO: bank_clock_buffer_$index exists already" }
  $driven setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $driven
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $driven
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $inset : $x - $inset - [$buffer_master getWidth]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $leaf
  puts "bank clock ECO: [llength $iterms] bank clock pins of $name on bank_clock_buffer_$index"
  incr index
}

# Legalize the buffers, then free the other cells again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the leaf nets again, and the new nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "bank clock ECO: $index buffers added"
