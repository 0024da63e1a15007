include = "signoff/nc_cluster.limits.toml"
design = "designs/nc_cluster.json"

# The workload runs at the revision's period, so that power and drop are those at 943 ps.
[power]
workload = "case=workload,reg_phase_ps=2300 +period_ns=0.943"

# layout of the raise round, from the frozen synthesis
[files]
synth = "build/flow/results/asap7/nc_cluster/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nc_cluster/raise1/6_final.odb"
gds = "build/flow/results/asap7/nc_cluster/raise1/6_final.gds"

# the round starts from the routed base
[frozen]
start = "build/flow/results/asap7/nc_cluster/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the raise may only resize cells, swap Vt, add or remove buffers and move cells; clock buffers may only be resized"

# the 1.06 GHz revision
[[goal]]
figure = "period_ns"
max = 0.943

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched by location after global placement"

# the cluster's clock gates take scan_en, and its reset comes synchronized from the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the reset bypass at the top; the cluster's own registers and clock gates need only scan_en"

# modes
[[mode]]
name = "func"
sdc = ["constraints/raise/nc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nc_cluster_shift.sdc"]

# memories of the cluster
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

# memories of the top, which the bench around the cluster needs
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.v"]

# port budgets of the cluster, derived in its constraints from the top's broadcast registers; the
# raise leaves the outside as it is
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0, 0.3]
output_ns = [0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
