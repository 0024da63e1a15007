# Bank placement plan

# A bank starts on a multiple of 2.16 um, where the row height (0.27) and the M4 pitch (0.048) meet,
# so that rows stay whole and every bank pin lies on an M4 track.
set ::bank_step 2.16
set ::bank_masters {weight fakeram_256x64 state fakeregfile_128x64}
set ::lanes_per_column 4

# Find the banks by instance path and master: {instance lane kind}
proc find_banks {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_lane\[(\d+)\]\.u_lane[./]u_(weight|state)_bank[./]u_ram$} $name -> lane kind]} {
      error "macro [$inst getName] is not a lane bank"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $::bank_masters $kind]} {
      error "[$inst getName] is a $master, not a [dict get $::bank_masters $kind]"
    }
    lappend banks [list $inst $lane $kind]
  }
  set expected [expr {2 * 2 * $::lanes_per_column}]
  if {[llength $banks] != $expected} {
    error "found [llength $banks] banks, expected $expected"
  }
  return $banks
}

# Height of a bank's slot in its column, in um
proc bank_slot {inst} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  return [expr {ceil($height / $::bank_step - 1e-9) * $::bank_step}]
}

# Stack the lanes up their column, state bank under weight bank: {instance column orient bottom},
# bottom in um above the core's lower edge. West banks are mirrored so that their pins face the channel.
proc plan_banks {block} {
  set stack {}
  foreach bank [find_banks $block] {
    lassign $bank inst lane kind
    lappend stack [list [expr {2 * $lane + ($kind eq "weight")}] $inst $lane]
  }

  set plan {}
  set top(west) 0.0
  set top(east) 0.0
  foreach entry [lsort -integer -index 0 $stack] {
    lassign $entry order inst lane
    set column [expr {$lane < $::lanes_per_column ? "west" : "east"}]
    set orient [expr {$column eq "west" ? "MY" : "R0"}]
    lappend plan [list $inst $column $orient $top($column)]
    set top($column) [expr {$top($column) + [bank_slot $inst]}]
  }
  return $plan
}

