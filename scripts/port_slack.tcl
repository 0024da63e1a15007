# Setup slack at output ports

# Usage: in an ORFS run session of a level with one corner, CHECK_ODB the routed database,
# PORT_SDC_FILE the constraints to time it with, PORT_PATTERN the ports (for example scan_out*)
# and PORT_LABEL a tag for the lines. The constraints are read after the parasitics, as sign-off
# reads them, so that the port budgets count from the routed clock.
# Load the database without the stage's written constraints, which carry the flow's multicycle
# paths at the scan ports
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_spef $::env(RESULTS_DIR)/6_final.spef
# Time the ports as sign-off's functional mode does, without the flow's free scan controls
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_FILE)
set_propagated_clock [all_clocks]

set ports [get_ports $::env(PORT_PATTERN)]
if {![llength $ports]} { error "port slack: no port matches $::env(PORT_PATTERN)" }
set names {}
foreach port $ports { lappend names [get_full_name $port] }
foreach port [lsort -dictionary $names] {
  set paths [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1]
  if {![llength $paths]} { error "port slack: no path ends at $port" }
  set path [lindex $paths 0]
  puts [format "port slack %s %-14s %8.2f ps from %s" $::env(PORT_LABEL) $port \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
