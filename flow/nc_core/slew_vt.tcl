# Slew ECO by threshold voltage on the routed top

# Detailed routing lengthened a few nets of the egress beyond what placement repair sized their
# buffers for. The driver of each net with a pin near its slew limit at the slow corner is swapped
# from RVT to LVT, which has the same footprint and pins, so the placement, the routing and the
# parasitics stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the pins over a limit tightened by the margin
set_max_transition $::env(SLEW_ECO_LIMIT) [current_design]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} { lappend pins $name }
  }
  return $pins
}

set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violators]
  set count 0
  foreach name $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
      puts "slew ECO: $name: [$inst getName] $master to [$twin getName]"
      incr count
    }
  }
  puts "slew ECO: pass $pass: [llength $pins] pins over $::env(SLEW_ECO_LIMIT) ps, $count drivers to LVT"
  incr swapped $count
  if {!$count} break
}
puts "slew ECO: $swapped drivers swapped, [llength [slew_violators]] pins left over $::env(SLEW_ECO_LIMIT) ps"
foreach corner $::env(CORNERS) {
  puts [format "slew ECO %-4s setup WNS %8.2f hold WNS %8.2f" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# The final report extracts and writes the final database again from this one
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
