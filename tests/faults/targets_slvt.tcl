# SLVT share over the limit

# Swap three cells in ten to their SLVT twins, which puts the share near 30%
read_db $::env(FAULT_IN)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[incr index] % 10 < 3} {
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
}
puts "fault: $swapped of $index cells swapped to SLVT"
write_db $::env(FAULT_OUT)
