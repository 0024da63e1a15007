# Register without a clock

# Disconnect the clock pin of the first scan flop
read_db $::env(FAULT_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} break
}
[$inst findITerm CLK] disconnect
puts "fault: [$inst getName]/CLK disconnected"
write_db $::env(FAULT_OUT)
