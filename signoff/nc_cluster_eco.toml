include = "signoff/nc_cluster.limits.toml"
design = "build/eco/source/designs/nc_cluster_eco.json"

# layout of the leak-15 ECO; its netlist is proved against the patched RTL's synthesis
[files]
synth = "build/flow/results/asap7/nc_cluster/eco_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/nc_cluster/eco/6_final.odb"
gds = "build/flow/results/asap7/nc_cluster/eco/6_final.gds"

# the ECO starts from the released base
[frozen]
start = "build/flow/results/asap7/nc_cluster/base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO adds its patch and hold cells and may resize, swap Vt and move cells to make room; clock buffers may only be resized, and no port, pin, macro or outline changes"

# the stepping's period, and power on the workload within 1% of release 1.2's
[[goal]]
figure = "period_ns"
max = 0.98

[[goal]]
figure = "power_mw"
max = 83.33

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
sdc = ["constraints/nc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nc_cluster_shift.sdc"]

# memories of the cluster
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

# memories of the top, which the bench around the cluster needs
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/source/rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/source/rtl/macro_models/fakeram7_64x28.v"]

# port budgets of the cluster, derived in its constraints from the top's broadcast registers
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0, 0.3]
output_ns = [0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
