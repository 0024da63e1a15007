# nc_core scan shift mode

set clk_period 10000
set reg_clk_period 10000

# Shift clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan controls
# Shift mode holds test mode on and leaves scan_en free with its input budget below. OpenSTA passes
# no rising edge through a clock gate whose SE is a constant 1, so a scan_en held at 1 would leave
# every register behind a clock gate untimed. Free, it times the shift and capture paths alike.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# The router and the register host drive through a BUFx4, and each output sees 5 fF (an input pin
# of the router and the wire across the abutment).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The top's memories have a typical view only, so they take a wider derate.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Port groups
# scan_in and scan_out [17] belong to the top's reg_clk chain, the other chains run on clk.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[17]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[17]}]
set core_inputs [get_ports {mesh_in_valid mesh_in_vc mesh_in_flit[*] mesh_out_credit test_mode scan_en}]
set core_outputs [get_ports {mesh_in_credit[*] mesh_out_valid mesh_out_flit[*]}]
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# Port budgets
# Ports on clk get 38% of the period on the way in and 40% on the way out, register ports 4.5 ns.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max [expr {0.38 * $clk_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 4500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Reset ports
# With test_mode high, rst_n and reg_rst_n reach the D pins of the cluster reset registers and of
# the port reset synchronizer through the bypass. The tester drives them on the shift clock like
# the other test inputs, so they take the same budget, and the bound below still applies.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_outside -max [expr {0.38 * $clk_period}] $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs

# Asynchronous resets
# rst_n and reg_rst_n clear their synchronizers at once, and in scan test they drive the domain
# resets through the bypass. One clk period bounds them.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Their release is synchronized, so it has no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port handshake
set synchronizer_inputs [get_pins {u_regport/u_request_sync/stage1*/D u_regport/u_reg_reset_sync/stage1*/D
  u_regport/u_ack_sync/stage1*/D u_regport/u_running_sync/stage1*/D}]
# The request, acknowledge, running and port reset levels each cross through a two-flop
# synchronizer. One clk period bounds the wire into each first stage.
set_max_delay $clk_period -ignore_clock_latency -to $synchronizer_inputs
# A level that misses an edge is taken at the next one, so the crossing has no hold relation.
set_false_path -hold -to $synchronizer_inputs

# Register port held data
# The access fields stay still while the request level is high, and the read word while the
# acknowledge level is high, so each is sampled two cycles or more after it settles.
set access_fields [get_cells {u_regport/hold_*}]
set read_word [get_cells {u_regport/read_hold*}]
# One clk period bounds the access fields into clk.
set_max_delay $clk_period -ignore_clock_latency -from $access_fields -to [get_clocks clk]
# They are held, so they have no hold relation with clk.
set_false_path -hold -from $access_fields -to [get_clocks clk]
# One clk period bounds the read word into reg_clk.
set_max_delay $clk_period -ignore_clock_latency -from $read_word -to [get_clocks reg_clk]
# It is held, so it has no hold relation with reg_clk.
set_false_path -hold -from $read_word -to [get_clocks reg_clk]
