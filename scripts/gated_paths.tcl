# Registers behind clock gates

# Usage: sta -exit scripts/gated_paths.tcl, with GATED_LIBERTY the Liberty files of one corner,
# GATED_NETLIST, GATED_TOP, GATED_SPEF, GATED_SDC and GATED_SAMPLE, a pattern that names one gated register,
# whose hold path is printed. It counts the registers that a clock gate drives and those of them
# whose scan input or data input has no hold check under the constraints given.
suppress_msg 1212

# Read the design
foreach library $::env(GATED_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(GATED_NETLIST)
link_design $::env(GATED_TOP)
read_spef $::env(GATED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATED_SDC)
set_propagated_clock [all_clocks]
puts "gated paths: $::env(GATED_TOP) under $::env(GATED_SDC)"

# Input pins of a cell by their library names
proc cell_pins {cell names} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact $names [get_property $pin lib_pin_name]] >= 0} {
      lappend found $pin
    }
  }
  return $found
}

# Walk each gate's clock through buffers, inverters and further gates to the register clock pins
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set registers {}
foreach gate $gates {
  set front [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      # The tree's dummy loads leave their outputs without a net
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
          dict set registers [get_full_name $cell] $cell
        } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
}
puts "gated paths: [llength $gates] clock gates drive [dict size $registers] registers"

# Count the gated registers whose inputs have no hold check
set unchecked 0
dict for {name cell} $registers {
  foreach pin [cell_pins $cell {SI D}] {
    if {[get_property $pin slack_min] eq "INF"} {
      incr unchecked
      break
    }
  }
}
puts "gated paths: $unchecked gated registers have an input without a hold check"

# Print the hold path to the sample register's scan input
set sample [lindex [get_cells -hierarchical $::env(GATED_SAMPLE)] 0]
if {$sample eq ""} {
  puts "gated paths: no register matches $::env(GATED_SAMPLE)"
  exit 1
}
puts "gated paths: hold path to the scan input of [get_full_name $sample]"
report_checks -path_delay min -to [cell_pins $sample SI] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2
