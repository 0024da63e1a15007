# Block taller than the aspect limit

# Raise the die's north edge by 130 um, which gives an aspect of about 1.22
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set north [expr {[$die yMax] + 130 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $north]
puts "fault: die north edge moved to y = [expr {$north / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(FAULT_OUT)
