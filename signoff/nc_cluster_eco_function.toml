# nc_cluster function checks, release 1.3

include = "signoff/nc_cluster.limits.toml"
name = "nc_cluster-eco"

# the patched copy that make eco-source writes
design = "build/eco/source/designs/nc_cluster_eco.json"

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched by location after global placement"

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
