# nc_core supply check

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
puts "Checking the supplies of $::env(RESULTS_DIR)/$::env(CHECK_ODB)"

# Supply pin layer of each macro
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  lappend macros [list $inst [dict keys $layers]]
}

# Count the grid's vias that land on each macro's supply pin layer, net by net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      set bottom [[$via getBottomLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach entry $macros {
        lassign $entry inst layers
        set area [$inst getBBox]
        if {$bottom in $layers && $x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
          dict incr landings [$inst getName]
        }
      }
    }
  }
  foreach entry $macros {
    lassign $entry inst layers
    set name [$inst getName]
    set count [expr {[dict exists $landings $name] ? [dict get $landings $name] : 0}]
    if {$count} {
      puts [format "  pass  %-22s %-4s %5d vias on %s" $name [$net getName] $count $layers]
    } else {
      puts [format "  FAIL  %-22s %-4s no via on %s" $name [$net getName] $layers]
      incr failures
    }
  }
}

# Supply pins of the block
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[dict keys $layers] eq "M9"} {
    puts "  pass  pin [$bterm getName]: [dict get $layers M9] shapes on M9"
  } else {
    puts "  FAIL  pin [$bterm getName]: $layers"
    incr failures
  }
}

# Grid connectivity of every net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "  FAIL  grid of [$net getName]: $message"
    incr failures
  }
}

if {$failures} {
  puts "Supply check: $failures failures"
  exit 1
}
puts "Supply check: passed"
