# nc_cluster functional mode, 1.06 GHz revision

set clk_period 943

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# The flow sets SCAN_CONTROLS_FREE and leaves both ports free, so that the shift paths get hold repair.
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  # scan_en then has the ten cycles of a shift period to settle.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Its hold check stays on the launching edge.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
} else {
  # Functional mode holds scan shift and test mode off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The banks have a typical view only, so they take a wider derate.
set banks [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks

# Port budgets
# The outside of each port is the top's broadcast or collecting register and the wire to the
# outer clusters' pins, none of which the raise changes. Into the cluster, clock-to-output 60 ps,
# 150 um of buffered wire 110 ps and 60 ps of skew between the two trees make 230 ps, and the
# outside keeps 300 ps. Out of it, the same wire and skew and the capture setup (30 ps) make
# 200 ps, and the outside keeps 400 ps. The 37 ps of the raise therefore come off the inside,
# which keeps 613 ps and 513 ps for a port buffer, hold buffers and a register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
