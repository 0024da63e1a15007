# Stitched nc_core stand-in

# Stitch the top's own chains in a copy of its placed database, as the flow will after global
# placement, and write the netlist. The clusters stay macros, so their chains come from the
# cluster's own netlist at simulation.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set database $root/build/flow/results/asap7/nc_core/base/3_place.odb
set netlist $root/build/scan/standin/nc_core.v
if {[info exists ::env(SCAN_STANDIN_ODB)]} { set database $::env(SCAN_STANDIN_ODB) }
if {[info exists ::env(SCAN_STANDIN_NETLIST)]} { set netlist $::env(SCAN_STANDIN_NETLIST) }

read_db $database
set ::env(SCAN_CHAINS) "16:clk 17:reg_clk"
source [file join $root flow common scan_stitch.tcl]

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "Scan stand-in: wrote $netlist"
