# Scan chain stitching by location

# SCAN_CHAINS lists the chains as index:clock pairs, and every scan flop whose clock pin reaches the
# named clock port joins one of that clock's chains. Each chain runs from scan_in[index] to
# scan_out[index] through buffers at both ports. The flops of a clock are split into stripes of equal
# count across the region's longer side, one chain a stripe, and each stripe is walked out along
# one half and back along the other, so that a chain starts near the south or west edge. Its last
# flop is then the one nearest its scan_out pin that drives no port and a single functional pin.
# ORFS sources this inside a procedure, so the variables that the procedures share are global.
set block [ord::get_db_block]
set ::scan_block $block
set ::scan_band [ord::microns_to_dbu 2.16]
set ::scan_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$::scan_buffer eq "NULL"} { error "scan stitch: no master BUFx4_ASAP7_75t_R" }

# Trace a clock pin back through buffers, inverters and clock gates to a port
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set pin [[$input getMTerm] getName]
      if {$pin in {A CLK}} { set next $input }
    }
    if {$next eq "NULL"} { return {} }
    set net [$next getNet]
  }
  return {}
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units (name x y) out along the lower half and back along the upper half of the axis across
proc scan_walk {units along} {
  set across [expr {1 - $along}]
  set values {}
  foreach unit $units { lappend values [lindex $unit [expr {$across + 1}]] }
  set sorted [lsort -real $values]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
  set out {}
  set back {}
  foreach unit $units {
    set band [expr {int([lindex $unit [expr {$along + 1}]] / $::scan_band)}]
    set position [lindex $unit [expr {$across + 1}]]
    if {$position < $middle} {
      # Outward bands alternate direction across the half
      set key [expr {$band % 2 ? -$position : $position}]
      lappend out [list $band $key $unit]
    } else {
      set key [expr {$band % 2 ? $position : -$position}]
      lappend back [list $band $key $unit]
    }
  }
  set order {}
  foreach entry [lsort -integer -increasing -index 0 [lsort -real -index 1 $out]] { lappend order [lindex $entry 2] }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $back]] { lappend order [lindex $entry 2] }
  return $order
}

# Collect the scan flops by clock port
set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domains $port $inst
}
if {[llength $unclocked]} { error "scan stitch: no clock port found for [llength $unclocked] flops, such as [lindex $unclocked 0]" }

# Find the flop that a synchronizer's first stage feeds, through inverters and buffers
proc scan_second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal] || [$term getInst] eq $inst} continue
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] eq "D"} { return $load }
        if {[regexp {^(INV|BUF)} $master]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  error "scan stitch: no second stage for [$inst getName]"
}

# Keep each synchronizer's first stage directly ahead of its second stage, so that no chain hands a
# first stage's output to any flop but its own second stage
proc scan_units {flops} {
  set units {}
  set seconds {}
  set firsts {}
  foreach inst $flops {
    if {![regexp {(^|/)stage1(\\?\[|\$|$)} [$inst getName]]} continue
    set partner [scan_second_stage $inst]
    dict set seconds [$partner getName] 1
    dict set firsts [$inst getName] 1
    lassign [scan_center $inst] x y
    lappend units [list [list $inst $partner] $x $y]
  }
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name] || [dict exists $firsts $name]} continue
    lassign [scan_center $inst] x y
    lappend units [list [list $inst] $x $y]
  }
  return $units
}

# Move the unit nearest the scan_out pin whose last flop drives a single pin to the end of a walk
# The last flop's QN is weak and also drives the way out of the block, so it must drive no port and
# exactly one functional pin. Synthesis removes every flop that drives nothing, so one pin is the
# least a chain can end on, and a chain with no such flop stops the stitch. A synchronizer moves
# with both its stages and is judged by its second, so that a first stage never ends a chain.
proc scan_end_single_load {walk index} {
  set bterm [$::scan_block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} { error "scan stitch: no port scan_out\[$index\]" }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best -1
  set best_distance 0
  set best_load ""
  set position 0
  foreach unit $walk {
    set inst [lindex $unit 0 end]
    set net [[$inst findITerm QN] getNet]
    set loads {}
    if {$net ne "NULL" && ![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_pin [[$iterm getMTerm] getName]
        if {$load_pin eq "SI" && [string match SDF* [[$load getMaster] getName]]} continue
        lappend loads "[$load getName]/$load_pin ([[$load getMaster] getName])"
      }
    }
    if {[llength $loads] == 1} {
      lassign [scan_center $inst] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
        set best_load [lindex $loads 0]
      }
    }
    incr position
  }
  if {$best < 0} {
    error "scan stitch: every flop of chain $index drives a port or more than one functional pin, so none can end it at scan_out\[$index\]"
  }

  set unit [lindex $walk $best]
  puts [format "Scan stitch: chain %d ends on %s, %.1f um from scan_out\[%d\], with one other load %s" $index \
    [[lindex $unit 0 end] getName] [ord::dbu_to_microns $best_distance] $index $best_load]
  return [concat [lreplace $walk $best $best] [list $unit]]
}

# Buffer a scan port. An input's buffer drives a new net, which is returned. An output's buffer is
# driven by the given net, and takes the port from its tie cell.
proc scan_port_buffer {port_name index net} {
  set block $::scan_block
  set bterm [$block findBTerm "$port_name\[$index\]"]
  if {$bterm eq "NULL"} { error "scan stitch: no port $port_name\[$index\]" }
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $::scan_buffer "${port_name}${index}_buffer"]
  if {$buffer eq "NULL"} { error "scan stitch: ${port_name}${index}_buffer exists already" }
  if {$net eq ""} {
    set net [odb::dbNet_create $block "${port_name}${index}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan stitch: $port_name\[$index\] is driven by [$tie getName], not a tie cell"
      }
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  # Start the buffer beside its pin, inside the core
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 2]
  set x [expr {max([$core xMin], min([$core xMax] - $margin, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $margin, ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Stitch each clock's chains
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains $clock $index
}
set core [$block getCoreArea]
set along [expr {[$core dx] > [$core dy] ? 0 : 1}]
dict for {clock indices} $chains {
  if {![dict exists $domains $clock]} { error "scan stitch: no scan flop on clock $clock" }
  set units [scan_units [dict get $domains $clock]]

  # Split into stripes of equal count across the region
  set across [expr {1 - $along}]
  set units [lsort -real -index [expr {$across + 1}] $units]
  set count [llength $indices]
  set total [llength $units]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set index [lindex $indices $stripe]

    set walk [scan_end_single_load [scan_walk [lrange $units $first $last] $along] $index]
    set net [scan_port_buffer scan_in $index ""]
    set length 0
    foreach unit $walk {
      foreach inst [lindex $unit 0] {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
          $output connect $net
        }
        incr length
      }
    }
    scan_port_buffer scan_out $index $net
    puts "Scan stitch: chain $index on $clock, $length flops"
  }
}
