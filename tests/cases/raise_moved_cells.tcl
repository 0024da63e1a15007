# Raise change count fault

# Move 1,500 of the top's logic cells by one site, beyond its 6% budget of 1,410
read_db $::env(COUNT_SOURCE)
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$moved >= 1500} break
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  incr moved
}
puts "moved $moved cells"
write_db $::env(COUNT_OUT)
