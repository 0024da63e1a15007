# Stitched nc_core stand-in

# Run the top's global placement hook on a database saved ahead of it, and write the netlist. The
# clusters stay macros, so their chains come from the cluster's own netlist at simulation. The
# flow keeps no such database, so it must be named (a POST_GLOBAL_PLACE_TCL that writes one first
# and then sources the hook will do).
set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(SCAN_STANDIN_ODB)]} {
  error "scan stand-in: set SCAN_STANDIN_ODB to a database from global placement, before its hook"
}
set database $::env(SCAN_STANDIN_ODB)
set netlist $root/build/scan/standin/nc_core.v
if {[info exists ::env(SCAN_STANDIN_NETLIST)]} { set netlist $::env(SCAN_STANDIN_NETLIST) }

# The balance counts the cluster's flops in the netlist beside its abstract
set cluster_lef $root/build/flow/results/asap7/nc_cluster/base/nc_cluster.lef
if {[info exists ::env(SCAN_STANDIN_CLUSTER_LEF)]} { set cluster_lef $::env(SCAN_STANDIN_CLUSTER_LEF) }

read_db $database
set ::env(SCAN_CHAINS) "16:clk 17:reg_clk"
set ::env(ADDITIONAL_LEFS) $cluster_lef
proc standin_hook {} {
  source [file join $::root flow nc_core global_place.tcl]
}
puts "Scan stand-in: running the global placement hook on $database"
standin_hook

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "Scan stand-in: wrote $netlist"
