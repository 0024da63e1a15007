#!/usr/bin/env tclsh
# Pin plan check

# Usage: tclsh scripts/check_pin_plan.tcl [CSV]
# CSV is a pin plan table as scripts/pin_plan.tcl writes it (default doc/pin_plan.csv). The ports
# are read from rtl/nc_core.sv, and the order, layers and spacing from flow/nc_core/pin_plan.tcl and
# flow/nc_core/pins.tcl.
set root [file normalize [file join [file dirname [info script]] ..]]
set table [expr {$argc ? [lindex $argv 0] : [file join $root doc pin_plan.csv]}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "  FAIL  $text"
}

proc pass {text} {
  puts "  PASS  $text"
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "pin plan check: FAIL ([llength $failures] findings, first: [lindex $failures 0])"
    exit 1
  }
  puts "pin plan check: PASS"
  exit 0
}

if {[catch {
  puts "pin plan check: $table"

  # Read the groups, then the layers and pitch of the pin script
  source [file join $root flow nc_core pin_plan.tcl]
  if {![info exists router_band] || ![info exists west_edge]} {
    error "flow/nc_core/pin_plan.tcl sets no router_band or west_edge"
  }
  set script [read [set channel [open [file join $root flow nc_core pins.tcl]]]]
  close $channel
  if {![regexp {set track_pitch ([0-9.]+)} $script -> track_pitch] ||
      ![regexp {set pin_pitch \[expr \{(\d+) \* \$track_pitch\}\]} $script -> tracks]} {
    error "no track or pin pitch in flow/nc_core/pins.tcl"
  }
  set pin_pitch [expr {$tracks * $track_pitch}]
  set layers [regexp -all -inline {place_pin [^\n]*-layer (M\d)} $script]
  if {[llength $layers] != 4} { error "flow/nc_core/pins.tcl does not place the band and the west edge" }
  set band_layer [lindex $layers 1]
  set west_layer [lindex $layers 3]

  # Read the table
  set channel [open $table]
  set lines [split [read $channel] \n]
  close $channel
  set header "edge,order,port,direction,group,layer,x,y,width,height"
  set die {}
  set rows {}
  set seen_header 0
  set number 0
  foreach line $lines {
    incr number
    if {$line eq ""} continue
    if {[string index $line 0] eq "#"} {
      regexp {^# die ([0-9.]+) x ([0-9.]+) um} $line -> die_width die_height
      if {[info exists die_height]} { set die [list $die_width $die_height] }
      continue
    }
    if {!$seen_header} {
      if {$line ne $header} { error "line $number is not the header $header" }
      set seen_header 1
      continue
    }
    set fields [split $line ,]
    lassign $fields edge order port direction group layer x y width height
    if {[llength $fields] != 10 || ![string is integer -strict $order] ||
        ![string is double -strict $x] || ![string is double -strict $y] ||
        ![string is double -strict $width] || ![string is double -strict $height]} {
      error "line $number is not a pin: $line"
    }
    lappend rows $fields
  }
  if {![llength $die]} { error "the table gives no die size" }
  if {![llength $rows]} { error "the table has no pins" }
  lassign $die die_width die_height
  puts [format "  %d pin shapes, die %.3f x %.3f um" [llength $rows] $die_width $die_height]

  # Read the ports of the RTL, one bit each
  set channel [open [file join $root rtl nc_core.sv]]
  set source [read $channel]
  close $channel
  if {![regexp {module nc_core\s*\((.*?)\);} $source -> declarations]} { error "no module nc_core in rtl/nc_core.sv" }
  set declared {}
  foreach line [split $declarations \n] {
    if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} continue
    if {$msb eq ""} {
      dict set declared $name $direction
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} { dict set declared "$name\[$bit\]" $direction }
    }
  }
  if {![dict size $declared]} { error "no ports in rtl/nc_core.sv" }

  # Signal ports, each once and as the RTL declares it
  set ports {}
  foreach row $rows {
    lassign $row edge order port direction group
    if {$group eq "supply"} {
      if {$edge ne "area"} { fail "supply pin $port on the $edge edge" }
      continue
    }
    dict lappend ports $port $edge
    if {![dict exists $declared $port]} {
      fail "$port is no port of the RTL"
    } elseif {[dict get $declared $port] ne $direction} {
      fail "$port is an $direction, the RTL declares an [dict get $declared $port]"
    }
  }
  set repeated [dict keys [dict filter $ports script {port edges} {expr {[llength $edges] > 1}}]]
  set missing [lmap port [dict keys $declared] {expr {[dict exists $ports $port] ? [continue] : $port}}]
  if {[llength $repeated]} {
    fail "[llength $repeated] ports with more than one pin: [lrange $repeated 0 4]"
  } elseif {[llength $missing]} {
    fail "[llength $missing] ports of the RTL without a pin: [lrange $missing 0 4]"
  } else {
    pass "[dict size $ports] signal ports, one pin each, as the RTL declares them"
  }

  # Check one edge against its groups
  proc check_edge {edge groups layer along across ports rows} {
    global pin_pitch
    set expected {}
    set gaps {}
    foreach {group names} $groups {
      set first 1
      foreach name $names {
        set bits {}
        foreach port [dict keys $ports] {
          if {$port eq $name} {
            lappend bits [list -1 $port]
          } elseif {[regexp [format {^%s\[(\d+)\]$} $name] $port -> bit]} {
            lappend bits [list $bit $port]
          }
        }
        if {![llength $bits]} { fail "the pin plan names $name, which is no port in the table" }
        foreach bit [lsort -integer -index 0 $bits] {
          lappend expected [lindex $bit 1]
          lappend gaps [expr {$first && [llength $expected] > 1 ? 2 : 1}]
          set first 0
        }
      }
    }

    set found [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    set orders [lmap row $found {lindex $row 1}]
    set counted {}
    for {set order 1} {$order <= [llength $found]} {incr order} { lappend counted $order }
    if {$orders ne $counted} { fail "the $edge edge is not numbered 1 to [llength $found]" }

    # Order
    set names [lmap row $found {lindex $row 2}]
    set mismatch -1
    for {set index 0} {$index < max([llength $names], [llength $expected])} {incr index} {
      if {[lindex $names $index] ne [lindex $expected $index]} { set mismatch $index; break }
    }
    if {$mismatch < 0} {
      pass "[llength $names] pins on the $edge edge in the pin plan's order"
    } else {
      fail "pin [expr {$mismatch + 1}] on the $edge edge is [lindex $names $mismatch], the pin plan has\
        [lindex $expected $mismatch]"
    }

    # Layer, boundary and spacing
    set astray {}
    set spacing {}
    set previous {}
    foreach row $found gap $gaps {
      lassign $row - - port - - row_layer x y width height
      set position [expr {$along eq "x" ? $x : $y}]
      set offset [expr {$across eq "y" ? $y - $height / 2 : $x - $width / 2}]
      if {$row_layer ne $layer || abs($offset) > 0.0005} { lappend astray $port }
      if {$previous ne {} && $gap ne {} && abs($position - $previous - $gap * $pin_pitch) > 0.0005} {
        lappend spacing $port
      }
      set previous $position
    }
    if {[llength $astray]} {
      fail "[llength $astray] pins on the $edge edge off $layer or off the die's edge: [lrange $astray 0 4]"
    } else {
      pass "every $edge pin on $layer at the die's edge"
    }
    if {[llength $spacing]} {
      fail "[llength $spacing] pins on the $edge edge off the pin pitch: [lrange $spacing 0 4]"
    } else {
      pass [format "$edge pins %.3f um apart, with one free slot between groups" $pin_pitch]
    }
    return $found
  }

  set south [check_edge south $router_band $band_layer x y $ports $rows]
  set west [check_edge west $west_edge $west_layer y x $ports $rows]

  # Ports off both edges
  set planned [lmap row [concat $south $west] {lindex $row 2}]
  set other {}
  foreach port [dict keys $ports] {
    if {$port ni $planned} { lappend other $port }
  }
  if {[llength $other]} {
    fail "[llength $other] ports off the south and west edges or outside the plan: [lrange $other 0 4]"
  } else {
    pass "no signal port outside the plan"
  }

  # clk and rst_n in the middle of the south edge
  set clock_x {}
  foreach row $south {
    if {[lindex $row 2] in {clk rst_n}} { lappend clock_x [lindex $row 6] }
  }
  if {[llength $clock_x] != 2} {
    fail "clk and rst_n are not both on the south edge"
  } else {
    set middle [expr {([lindex $clock_x 0] + [lindex $clock_x 1]) / 2}]
    if {abs($middle - $die_width / 2) > $track_pitch / 2 + 0.0005} {
      fail [format "clk and rst_n centered at %.3f um, the die's middle is %.3f um" $middle [expr {$die_width / 2}]]
    } else {
      pass [format "clk and rst_n centered at %.3f um" $middle]
    }
  }
} message]} {
  fail "the check stopped: $message"
}
finish
