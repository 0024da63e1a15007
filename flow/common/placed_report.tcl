# Placed design summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) [string map {.odb .sdc} $::env(CHECK_ODB)]
estimate_parasitics -placement
set block [ord::get_db_block]

# Count cells by kind and threshold voltage
set cells 0
set flops 0
set buffers 0
set inverters 0
set cell_area 0.0
set macro_area 0.0
set vt_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[string match TAPCELL* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {^INV} $name]} { incr inverters }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { dict incr vt_count $vt }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "Cells: %d (%d flops, %d buffers, %d inverters), %.0f um2, utilization with the macros %.1f%%" \
  $cells $flops $buffers $inverters [expr {$cell_area / $dbu / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / [$core area]}]]
dict for {vt count} $vt_count {
  puts [format "Vt %-2s: %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Timing at each corner
report_wns -digits 1
report_tns -digits 1
report_checks -scenes slow -path_delay max -format end -group_path_count 10 -digits 1
report_checks -scenes slow -path_delay max -fields {fanout cap} -digits 1
report_checks -scenes fast -path_delay min -format end -group_path_count 5 -digits 1
