# nc_core pin plan table

# Usage: openroad -exit scripts/pin_plan.tcl with PIN_PLAN_ODB (nc_core's final database) and
# PIN_PLAN_CSV (the table to write) in the environment.
read_db $::env(PIN_PLAN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "nc_core"} { error "pin plan: [$block getName] is not nc_core" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Read the groups of the pin script
source [file join [file dirname [info script]] .. flow nc_core pin_plan.tcl]
set group_of {}
foreach {group names} [concat $router_band $west_edge] {
  foreach name $names { dict set group_of $name $group }
}

proc micron {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Collect every pin shape with its edge
set rows {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  regsub {\[\d+\]$} $port {} base
  set group [expr {$supply ? "supply" : ([dict exists $group_of $base] ? [dict get $group_of $base] : "none")}]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$supply} {
        set edge area
        set along $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } else {
        set edge inside
        set along $x
      }
      lappend rows [list $edge $along $port $direction $group $layer [micron $x] [micron $y] \
        [micron [expr {[$box xMax] - [$box xMin]}]] [micron [expr {[$box yMax] - [$box yMin]}]]]
    }
  }
  if {!$shapes} { error "pin plan: port $port has no pin shape" }
}

# Number each edge's pins west to east or south to north, supply straps by rail
set output [open $::env(PIN_PLAN_CSV) w]
puts $output "# nc_core pin plan, written by scripts/pin_plan.tcl from the final database; do not edit"
puts $output [format "# die %.3f x %.3f um, positions are pin centers in um from the die's lower left corner" \
  $die_width $die_height]
puts $output "edge,order,port,direction,group,layer,x,y,width,height"
set counts {}
foreach edge {south west north east inside area} {
  set order 0
  set previous {}
  set sorted [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
  if {$edge eq "area"} { set sorted [lsort -index 2 $sorted] }
  foreach row $sorted {
    lassign $row edge along port direction group layer x y width height
    if {$edge eq "area" && $port ne $previous} { set order 0 }
    set previous $port
    incr order
    puts $output [join [list $edge $order $port $direction $group $layer $x $y $width $height] ,]
    dict incr counts $edge
  }
}
close $output
dict for {edge count} $counts { puts "pin plan: $count pin shapes on $edge" }
puts "pin plan: wrote $::env(PIN_PLAN_CSV)"
