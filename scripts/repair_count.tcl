# Repair buffers by stage and cause

# Usage: in an ORFS run session of a level. COUNT_STAGES lists the stage databases in flow order,
# the last of them the one counted. A buffer's stage is the first database that holds its name.
# Buffers on clock nets belong to the tree and the scan ports' buffers to the chains. Placement's
# port buffers count as repair.
set stages $::env(COUNT_STAGES)
set label $::env(COUNT_LABEL)
set first_seen [dict create]
foreach stage $stages {
  set path $::env(RESULTS_DIR)/$stage
  if {![file exists $path]} { error "repair count: no database $path" }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![dict exists $first_seen $name]} { dict set first_seen $name $stage }
  }
  puts "repair count: read $stage"
  if {$stage ne [lindex $stages end]} { odb::dbDatabase_destroy $database }
}
set block [[$database getChip] getBlock]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Classify the loads behind a buffer, through further buffers
proc load_kinds {inst} {
  set kinds [dict create]
  set queue [list [output_net $inst]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set kinds port 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue [output_net $load]
      } elseif {[[$load getMaster] isBlock]} {
        dict set kinds [expr {[string match fake* [[$load getMaster] getName]] ? "bank" : "block"}] 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set kinds scan 1
      } else {
        dict set kinds register 1
      }
    }
  }
  return [dict keys $kinds]
}

# Find whether a buffer's chain starts at an input port
proc from_port {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} { return 0 }
    set inst $driver
  }
  return 0
}

# Count every buffer of the last database
set counts [dict create]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr instances
  if {![is_buffer $inst]} continue
  set name [$inst getName]
  set stage [dict get $first_seen $name]
  regsub {^.*/} $name {} leaf
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || [regexp {clkbuf|clkload} $name]} {
    set cause "clock tree"
  } elseif {[regexp {^scan_(in|out)[0-9]+_buffer$} $leaf]} {
    set cause "scan port"
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf]} {
    set cause "port buffer"
  } elseif {$stage eq [lindex $stages 0]} {
    set cause "before placement"
  } elseif {![regexp {^hold[0-9]} $leaf]} {
    set cause "slew and setup"
  } else {
    set kinds [load_kinds $inst]
    if {"bank" in $kinds} {
      set cause "bank input hold"
    } elseif {"block" in $kinds} {
      set cause "block input hold"
    } elseif {"port" in $kinds || [from_port $inst]} {
      set cause "port hold"
    } elseif {$kinds eq "scan"} {
      set cause "scan link hold"
    } else {
      set cause "register hold"
    }
  }
  dict incr counts "$stage\t$cause"
}

# Report by stage and cause
set total 0
foreach key [lsort [dict keys $counts]] {
  lassign [split $key \t] stage cause
  puts [format "repair count %-10s %-14s %-16s %6d" $label $stage $cause [dict get $counts $key]]
  if {$cause ni {"clock tree" "scan port" "before placement"}} { incr total [dict get $counts $key] }
}
puts [format "repair count %-10s repair buffers %d, placed instances without fill and taps %d" \
  $label $total $instances]
