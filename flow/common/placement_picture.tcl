# Placement picture

# Draw each lane's cells in its own color and its banks in a pale shade of it, or at the top each
# unit's cells in its own color, the other cells in grey, hardened blocks dark with a white outline
# and the signal pins in white, and write the picture as a PNG. At a whole block the GUI's own
# picture leaves out cells smaller than a pixel, so this one is drawn by hand.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {$::env(IMAGE_RESOLUTION) * $dbu}]
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / $step))}]
set height [expr {int(ceil([$die dy] / $step))}]
set palette {
  {230 25 75} {60 180 75} {255 225 25} {0 130 200}
  {245 130 48} {145 30 180} {70 240 240} {240 50 230}
  {170 110 40} {128 128 0}
}
set shared {140 140 140}

# Start from a black canvas, one list of pixels a row, top row first
set black [binary format c3 {0 0 0}]
set canvas [lrepeat $height [lrepeat $width $black]]

proc paint_area {x0 y0 x1 y1 color} {
  global canvas die step width height
  set pixel [binary format c3 $color]
  set left [expr {max(0, int(($x0 - [$die xMin]) / $step))}]
  set right [expr {min($width - 1, int(($x1 - [$die xMin] - 1) / $step))}]
  set lower [expr {max(0, int(($y0 - [$die yMin]) / $step))}]
  set upper [expr {min($height - 1, int(($y1 - [$die yMin] - 1) / $step))}]
  for {set y $lower} {$y <= $upper} {incr y} {
    set row [expr {$height - 1 - $y}]
    for {set x $left} {$x <= $right} {incr x} {
      lset canvas $row $x $pixel
    }
  }
}

proc paint {box color} {
  paint_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

proc outline {box color} {
  global step
  set line [expr {int($step)}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  paint_area $x0 $y0 $x1 [expr {$y0 + $line}] $color
  paint_area $x0 [expr {$y1 - $line}] $x1 $y1 $color
  paint_area $x0 $y0 [expr {$x0 + $line}] $y1 $color
  paint_area [expr {$x1 - $line}] $y0 $x1 $y1 $color
}

# Give the top's units their colors in name order
set units {}
foreach inst [$block getInsts] {
  if {[$block getName] ne "nc_core"} break
  if {[regexp {^(u_[A-Za-z_]+)[/.]} [$inst getName] -> unit]} { dict set units $unit 1 }
}
set index 0
foreach unit [lsort [dict keys $units]] {
  dict set units $unit [lindex $palette [expr {$index % [llength $palette]}]]
  incr index
}

# Memories and blocks first, fill over them, the other cells over the fill, pins last
set blocks {}
foreach pass {banks fill cells} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] != ($pass eq "banks")} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set fill [regexp {^(FILLER|DECAP)} [$master getName]]
    if {($pass eq "fill") != $fill} continue
    set color $shared
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      set color [lindex $palette [expr {$lane % [llength $palette]}]]
    } elseif {[regexp {^(u_[A-Za-z_]+)[/.]} [$inst getName] -> unit] && [dict exists $units $unit]} {
      set color [dict get $units $unit]
    }
    if {$pass eq "banks"} {
      if {![string match fake* [$master getName]]} {
        lappend blocks $inst
        set color {40 40 40}
      } else {
        set color [lmap value $color { expr {(255 + $value) / 2} }]
      }
    }
    paint [$inst getBBox] $color
  }
}
foreach inst $blocks {
  outline [$inst getBBox] {255 255 255}
}
if {[dict size $units]} {
  puts "Placement picture: units [join [lmap unit [lsort [dict keys $units]] {format {%s %s} $unit [dict get $units $unit]}] {, }]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    paint [$bpin getBBox] {255 255 255}
  }
}

# Write the PNG: RGB, eight bits, no interlace, filter 0 on every row
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach row $canvas {
  append raw \x00 [join $row ""]
}
set file [open $::env(IMAGE) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "Placement picture: $::env(IMAGE), ${width} x ${height} pixels, [file size $::env(IMAGE)] bytes"
