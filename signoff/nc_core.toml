include = "signoff/nc_core.limits.toml"
design = "designs/nc_core.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/nc_core_func.sdc"]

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

# memories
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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"

# latency of a channel 0 flit to the first decoded pair in every lane
[[fault]]
patch = "tests/faults/latency_extra_stage.patch"
command = "bash tests/latency/run.sh"
says = "latency probe FAIL"

# the hardened cluster, placed four times; its views come from the cluster's own flow
[[macro]]
name = "nc_cluster"
