# nc_cluster scan shift mode

set clk_period 10000

# Shift clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# Shift mode holds test mode on and leaves scan_en free with its input budget below. OpenSTA passes
# no rising edge through a clock gate whose SE is a constant 1, so a scan_en held at 1 would leave
# every register behind a clock gate untimed. Free, it times the shift and capture paths alike.
set_case_analysis 1 [get_ports test_mode]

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
# The functional budgets in ps, which the top meets at either period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
