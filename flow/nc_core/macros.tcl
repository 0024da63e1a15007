# nc_core macro placement

# ORFS sources this file inside a procedure, so the values that the procedures below share are global.
global dbu core site_width row_step
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round(2.16 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set channel_limit 12.0
set memory_gap 10.8

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName]: $orient at ([um $x], [um $y])"
}

# Find the clusters and the memories
set clusters {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "nc_cluster" && [regexp {^u_cluster(\d+)$} $name -> index]} {
    dict set clusters $index $inst
  } elseif {[regexp {^u_(event_queue|spike_buffer|layer_table)[./]u_ram$} $name -> role]} {
    dict set memories $role $inst
  } else {
    error "macro placement: no place for $name ($master)"
  }
}
if {[lsort -integer [dict keys $clusters]] ne {0 1 2 3}} {
  error "macro placement: clusters [dict keys $clusters], expected 0 to 3"
}
if {[dict size $memories] != 3} {
  error "macro placement: memories [dict keys $memories], expected three"
}

# Clusters: one row flush with the core's west and north edges, pins down, at the widest pitch on
# the M5 grid that fits the core, so that every copy's pins lie on the top's tracks.
set first [dict get $clusters 0]
set width [[$first getMaster] getWidth]
set height [[$first getMaster] getHeight]
set pitch [expr {(([$core dx] - $width) / 3 / $m5_pitch) * $m5_pitch}]
set channel [expr {($pitch - $width) / double($dbu)}]
if {$channel < 0 || $channel > $channel_limit} {
  error "macro placement: channel of [format %.3f $channel] um between clusters"
}
set cluster_y [expr {[$core yMax] - $height}]
if {($cluster_y - [$core yMin]) % $row_step} {
  error "macro placement: cluster row at y = [um $cluster_y] is off the 2.16 um grid"
}
foreach index {0 1 2 3} {
  place [dict get $clusters $index] [expr {[$core xMin] + $index * $pitch}] $cluster_y R0
}
puts [format "Macro placement: cluster pitch %s um, channel %.3f um" [um $pitch] $channel]

# Router band extent from the placed mesh pins
set band_west {}
set band_east {}
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set band_west [expr {$band_west eq {} ? [$box xMin] : min($band_west, [$box xMin])}]
    set band_east [expr {$band_east eq {} ? [$box xMax] : max($band_east, [$box xMax])}]
  }
}
if {$band_west eq {}} { error "macro placement: the router band has no placed pins" }

# Memories: beside the band with their pins facing it, the event queue and the descriptor table
# west of it and stacked, the spike buffer east of it. Each x is on the site grid and each y on
# the 2.16 um grid, which keeps the M4 pins on tracks.
set gap [expr {round($memory_gap * $dbu)}]
set queue [dict get $memories event_queue]
set table [dict get $memories layer_table]
set buffer [dict get $memories spike_buffer]
proc site_floor {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}
proc site_ceil {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
}
proc step_ceil {y} {
  global core row_step
  return [expr {[$core yMin] + (($y - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
}

set queue_x [site_floor [expr {$band_west - $gap - [[$queue getMaster] getWidth]}]]
set queue_east [expr {$queue_x + [[$queue getMaster] getWidth]}]
place $queue $queue_x [$core yMin] MY
set table_y [step_ceil [expr {[$core yMin] + [[$queue getMaster] getHeight]}]]
place $table [site_floor [expr {$queue_east - [[$table getMaster] getWidth]}]] $table_y MY
place $buffer [site_ceil [expr {$band_east + $gap}]] [$core yMin] R0

# The strip must hold the memories
foreach inst [list $table $buffer] {
  if {[[$inst getBBox] yMax] > $cluster_y} {
    error "macro placement: [$inst getName] reaches into the clusters' row"
  }
}
