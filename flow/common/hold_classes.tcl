# Hold by path class

# Name the class of a path
proc hold_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$end is_top_level_port] || [$start is_top_level_port]} { return port }
  set inst [sta::sta_to_db_inst [$end instance]]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[string match fake* [[$inst getMaster] getName]] ? "bank" : "block"}]
  }
  if {[get_property $end lib_pin_name] eq "SI"} { return scan }
  return register
}

# Clock arrival at an instance's clock pin, or nothing for a port
proc hold_clock_arrival {pin corner} {
  if {[$pin is_top_level_port]} { return {} }
  set clock_pin {}
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate lib_pin_name] in {CLK clk rclk}} { set clock_pin $candidate }
  }
  if {$clock_pin eq {}} { return {} }
  set vertex [lindex [$clock_pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners $corner]} { return [sta::time_sta_ui [dict get $corners $corner]] }
  }
  return {}
}

proc hold_number {value} {
  return [expr {$value eq {} ? "-" : [format %.2f $value]}]
}

# Walk every hold endpoint at each corner, writing one line an endpoint to a table
proc hold_classes {label table_file} {
  set target 10.0
  set table [open $table_file w]
  puts $table "corner\tclass\tendpoint\tstartpoint\tslack\tlaunch_clock\tcapture_clock\tarrival\trequired"
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} { error "hold classes: no hold path at $corner" }
    set summary [dict create]
    foreach class {scan bank block register port} { dict set summary $class [list 0 1e9 0] }
    foreach path $paths {
      set class [hold_class $path]
      set slack [get_property $path slack]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set launch [hold_clock_arrival [get_property $path startpoint] $corner]
      set capture [hold_clock_arrival [get_property $path endpoint] $corner]
      puts $table [join [list $corner $class [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [format %.2f $slack] [hold_number $launch] \
        [hold_number $capture] [format %.2f $arrival] [format %.2f [expr {$arrival - $slack}]]] \t]
      lassign [dict get $summary $class] count worst under
      incr count
      if {$slack < $worst} { set worst $slack }
      if {$slack < $target} { incr under }
      dict set summary $class [list $count $worst $under]
    }
    foreach class {scan bank block register port} {
      lassign [dict get $summary $class] count worst under
      if {!$count} {
        puts [format "hold classes %-14s %-4s %-8s endpoints %6d" $label $corner $class 0]
        continue
      }
      puts [format "hold classes %-14s %-4s %-8s endpoints %6d worst %8.2f under %.0f ps %6d" \
        $label $corner $class $count $worst $target $under]
    }
  }
  close $table
}
