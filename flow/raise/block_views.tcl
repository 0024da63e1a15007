# Bring the hardened blocks' masters in a round's database up to the round's abstracts
# A round loads the base's routed database, whose block masters were read from the base's
# abstracts. The round's abstract of a block can add obstructions: SLVT cells bring whole-area
# obstructions on the SLVTN and SLVTP implant layers. Those are added to the master, so that the
# database holds the view that the round is signed off with. Any other difference (size, pins, an
# obstruction of the base that the round's view lacks, a LEF statement that is not read here)
# stops the round.
#
# Call: block_views_update LEF_FILES. Prints one line a block and returns the boxes added.

# Read each macro's size, pins and obstructions from a LEF file
# Returns a dict: macro -> {size {w h} pins {names} obs {{layer x1 y1 x2 y2} ...}}, in microns.
proc block_views_read_lef {path} {
  set fh [open $path r]
  set text [read $fh]
  close $fh
  set macros [dict create]
  set macro ""
  set pin ""
  set in_obs 0
  set in_port 0
  set in_props 0
  set layer ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set words [regexp -all -inline {\S+} [string map {; " ; "} $line]]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    set key [lindex $words 0]
    if {$in_props} {
      if {$key eq "END" && [lindex $words 1] eq "PROPERTYDEFINITIONS"} { set in_props 0 }
      continue
    }
    if {$macro eq ""} {
      if {$key eq "PROPERTYDEFINITIONS"} {
        set in_props 1
      } elseif {$key eq "MACRO"} {
        set macro [lindex $words 1]
        dict set macros $macro [dict create size {} pins {} obs {}]
      }
      continue
    }
    if {$in_obs} {
      switch -- $key {
        LAYER {
          if {[llength $words] != 3 || [lindex $words 2] ne ";"} {
            error "block views: $path:$number: obstruction layer statement not read: $line"
          }
          set layer [lindex $words 1]
        }
        RECT {
          if {[llength $words] != 6 || [lindex $words 5] ne ";" || $layer eq ""} {
            error "block views: $path:$number: obstruction rectangle not read: $line"
          }
          dict with macros $macro {
            lappend obs [list $layer {*}[lrange $words 1 4]]
          }
        }
        END { set in_obs 0 }
        default { error "block views: $path:$number: obstruction statement not read: $line" }
      }
      continue
    }
    if {$pin ne ""} {
      if {$key eq "PORT"} {
        set in_port 1
      } elseif {$key eq "END" && [llength $words] == 1} {
        set in_port 0
      } elseif {$key eq "END" && [lindex $words 1] eq $pin} {
        set pin ""
      }
      continue
    }
    switch -- $key {
      SIZE {
        dict set macros $macro size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict with macros $macro {
          lappend pins $pin
        }
      }
      OBS {
        set in_obs 1
        set layer ""
      }
      END {
        if {[lindex $words 1] eq $macro} { set macro "" }
      }
    }
  }
  if {$macro ne "" || $pin ne "" || $in_obs || $in_props} {
    error "block views: $path: the file ends inside macro '$macro'"
  }
  return $macros
}

proc block_views_update {lefs} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set added 0
  foreach path $lefs {
    set macros [block_views_read_lef $path]
    if {![dict size $macros]} {
      error "block views: $path holds no macro"
    }
    dict for {name view} $macros {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "block views: $name of $path is not a master of the database"
      }
      # Size
      lassign [dict get $view size] width height
      if {[$master getWidth] != round($width * $dbu) || [$master getHeight] != round($height * $dbu)} {
        error "block views: $name: size $width x $height in $path differs from the database's master"
      }
      # Pins
      set pins {}
      foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
      if {[lsort $pins] ne [lsort [dict get $view pins]]} {
        error "block views: $name: the pins of $path differ from the database's master"
      }
      # Obstructions: the master's must all stand in the view; the view's new ones are added
      set have [dict create]
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "block views: $name: the database's master has an obstruction that is not on a layer"
        }
        dict set have [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
      }
      set want [dict create]
      foreach rect [dict get $view obs] {
        lassign $rect layer x1 y1 x2 y2
        set key [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        dict set want $key 0
      }
      foreach key [dict keys $have] {
        if {![dict exists $want $key]} {
          error "block views: $name: obstruction $key of the database's master is not in $path"
        }
      }
      set new 0
      foreach key [dict keys $want] {
        if {[dict exists $have $key]} continue
        lassign $key layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "block views: $name: layer $layer_name of $path is not in the technology"
        }
        if {[odb::dbBox_create $master $layer $x1 $y1 $x2 $y2] eq "NULL"} {
          error "block views: $name: the obstruction $key could not be added to the master"
        }
        incr new
      }
      # Read the master back: its obstructions must now be the view's
      set now {}
      foreach box [$master getObstructions] {
        lappend now [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[lsort -unique $now] ne [lsort [dict keys $want]]} {
        error "block views: $name: the master's obstructions differ from $path after the update"
      }
      puts "block views: $name: [dict size $want] obstructions in $path, $new added to the master"
      incr added $new
    }
  }
  return $added
}
