include = ["signoff/nc_core.limits.toml", "signoff/nc_core_bumps.toml"]
design = "build/eco/source/designs/nc_core_eco.json"

# Time-outs
# The proofs that decided a survivor of the top took 61 to 69 s of CPU against the command's 20 s
# (run proofs-1), so every time-out is taken four times.
patience = 4

# The workload runs at the revision's period, so that power and drop are those at 943 ps.
[power]
workload = "case=workload,reg_phase_ps=2300 +period_ns=0.943"

# layout of the leak-15 ECO; its netlist is proved against the patched RTL's synthesis
[files]
synth = "build/flow/results/asap7/nc_core/eco_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/nc_core/eco_raise/6_final.odb"
gds = "build/flow/results/asap7/nc_core/eco_raise/6_final.gds"


# the ECO starts from the released 943 ps raise database
[frozen]
start = "build/flow/results/asap7/nc_core/raise1/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO adds the ID read's five cells and its hold cells and may resize, swap Vt and move cells to make room; clock buffers may only be resized, and no port, pin, macro or outline changes"

# the stepping's period, and power on the workload within 1% of release 1.2's
[[goal]]
figure = "period_ns"
max = 0.943

[[goal]]
figure = "power_mw"
max = 362.79

# scan flops and the top's own chains come after synthesis
[[inserted]]
hold = { scan_en = 0, "u_cluster*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and the top's chains are stitched by location after global placement; scan_in[0] to [15] then run through the top's flops into the clusters' scan_in pins, which the clusters read only under scan_en (their own sign-off holds them as inserted), so they are held at 0 in both designs"

# fields that the interface specification leaves reserved or ignores
[[allow]]
what = "constant_output"
names = ["mesh_out_flit[103]", "mesh_out_flit[104]", "mesh_out_flit[105]", "mesh_out_flit[106]", "mesh_out_flit[107]", "mesh_out_flit[108]", "mesh_out_flit[109]", "mesh_out_flit[110]", "mesh_out_flit[111]", "mesh_out_flit[114]", "mesh_out_flit[115]", "mesh_out_flit[116]", "mesh_out_flit[117]", "mesh_out_flit[118]", "mesh_out_flit[119]", "mesh_out_flit[120]", "mesh_out_flit[121]", "mesh_out_flit[125]", "mesh_out_flit[126]"]
reason = "reserved bits of the egress header and of spike record 1, sent as 0, and the two type bits that are 0 in both egress types (8 and 9)"

[[allow]]
what = "unread_input"
names = ["mesh_in_flit[115]", "mesh_in_flit[116]", "mesh_in_flit[117]", "mesh_in_flit[118]", "mesh_in_flit[119]", "mesh_in_flit[120]", "mesh_in_flit[121]", "mesh_in_flit[122]", "mesh_in_flit[123]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "ingress header bits between the count and the type, which no flit type uses; register addresses are word addresses; no register is wider than 28 bits"

# clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["running", "u_regport.ack_level", "u_regport.request_level"]
reason = "the levels of the register port's four-phase handshake and the core's running flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_wdata", "u_regport.hold_addr"]
reason = "access fields held still while the request level is high, taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
reason = "read word held still while the acknowledge level is high, taken in reg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1_n", "u_clk_reset.stage2_n"]
modes = ["func"]
reason = "asserted at once and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1_n", "u_reg_reset.stage2_n"]
modes = ["func"]
reason = "asserted at once and released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset.stage2_n"]
modes = ["func"]
reason = "the register domain's reset, taken into clk through the register port's two-flop synchronizer so that the clk side of the handshake returns to idle"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds rst_n and reg_rst_n still through every shift and capture"

# modes
[[mode]]
name = "func"
sdc = ["constraints/raise/nc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nc_core_shift.sdc"]

# ports that the specification leaves to the project: the register-clock scan chain, the other
# scan and test ports on clk, and the drivers and loads of every port
[[timing.port]]
name = ["scan_in[17]", "scan_out[17]"]
modes = ["func", "shift"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 38]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the leak decode widened to leak 14, caught by the fire case with its leak checks
[[fault]]
patch = "tests/faults/leak_keep_decode.patch"
fails = "bench"

# memories
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/source/rtl/macro_models/fakeram_256x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/source/rtl/macro_models/fakeregfile_128x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/source/rtl/macro_models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/source/rtl/macro_models/fakeram7_64x28.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"



# the hardened cluster of the raise round, placed four times; its views come from the round, one
# session a corner
[[macro]]
name = "nc_cluster"
lef = "build/flow/results/asap7/nc_cluster/eco_raise/nc_cluster.lef"
gds = "build/flow/results/asap7/nc_cluster/eco_raise/6_final.gds"
lib = { slow = "build/flow/results/asap7/nc_cluster/eco_raise/nc_cluster_slow.lib", typical = "build/flow/results/asap7/nc_cluster/eco_raise/nc_cluster_typical.lib", fast = "build/flow/results/asap7/nc_cluster/eco_raise/nc_cluster_fast.lib" }
