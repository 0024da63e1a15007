# Buffers ahead of the banks

# Usage: in an ORFS run session of nc_cluster, with CHECK_ODB the database to read. Walks back from
# every bank data, address and enable pin through buffer cells, and counts the buffers found.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} { incr buffers }
}

# Walk back from each bank input
set found [dict create]
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    incr pins
    set net [$iterm getNet]
    while 1 {
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq {} || ![regexp {^(BUF|HB|DLY)} [[$driver getMaster] getName]]} break
      dict set found [$driver getName] 1
      set next {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          set next [$input getNet]
        }
      }
      if {$next eq {}} break
      set net $next
    }
  }
}
if {!$pins} { error "bank input buffers: no bank input pin in $::env(CHECK_ODB)" }
puts "bank input buffers: $::env(CHECK_ODB): [dict size $found] buffers ahead of $pins bank input pins,\
  $buffers buffers in all"
