# The round's update of block masters, on a toy database with one memory
# A database with the platform's 256x64 memory is written, then the update runs against four
# views of it, written here from the platform's LEF: the same view (nothing added), the view with
# two whole-area implant obstructions (both added, and kept through write_db and read_db), and two
# bad views that must stop it: one that lacks an obstruction of the master, and one of another size.
# Run: bash tests/block_views/run.sh, which runs this twice: the cases, then with BLOCK_VIEWS_READBACK
# set, a second session on the written database.

set out [expr {[info exists ::env(BLOCK_VIEWS_OUT)] ? $::env(BLOCK_VIEWS_OUT) : "build/block_views"}]
file mkdir $out
set lef $::env(FLOW_HOME)/platforms/asap7/lef
source [file dirname [info script]]/../../flow/raise/block_views.tcl

set fh [open $lef/fakeram_256x64.lef r]
set base [read $fh]
close $fh
set obs_start [string first "  OBS\n" $base]
set m1_box "    LAYER M1 ;\n    RECT 0 0 16.720 42.000 ;\n"
if {$obs_start < 0 || [string first $m1_box $base] < 0 || [string first "SIZE 16.720 BY" $base] < 0} {
  error "block views test: the platform's memory LEF is not as this test expects"
}
set implant "    LAYER SLVTN ;\n    RECT 0 0 16.720 42.000 ;\n    LAYER SLVTP ;\n    RECT 0 0 16.720 42.000 ;\n"
set views [dict create \
  same  $base \
  round "[string range $base 0 [expr {$obs_start + 5}]]$implant[string range $base [expr {$obs_start + 6}] end]" \
  lost  [string map [list $m1_box ""] $base] \
  size  [string map {"SIZE 16.720 BY" "SIZE 16.724 BY"} $base]]
dict for {name text} $views {
  set fh [open $out/$name.lef w]
  puts -nonewline $fh $text
  close $fh
}

set failures 0
proc expect {case want} {
  global out failures
  if {[catch {block_views_update $out/$case.lef} got]} { set got "error: $got" }
  if {![string match $want $got]} {
    puts "block views test: $case: FAIL, got '$got', wanted '$want'"
    incr failures
  } else {
    puts "block views test: $case: pass ($got)"
  }
}

if {[info exists ::env(BLOCK_VIEWS_READBACK)]} {
  # Second session: the added boxes stay in the written database
  read_db $out/toy_round.odb
  expect round 0
  expect same "error: *obstruction SLVT* of the database's master is not in*"
} else {
  read_lef $lef/asap7_tech_1x_201209.lef
  read_lef $out/same.lef
  set db [ord::get_db]
  set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] toy]
  odb::dbInst_create $block [$db findMaster fakeram_256x64] u_ram
  expect same 0
  expect lost "error: *obstruction M1 0 0 16720 42000 of the database's master is not in*"
  expect size "error: *size 16.724 x 42.000*differs*"
  expect round 2
  write_db $out/toy_round.odb
}
if {$failures} {
  puts "block views test: FAIL, $failures cases"
  exit 1
}
puts "block views test: PASS"
