# nc_core function checks, release 1.3

include = "signoff/nc_core.limits.toml"
name = "nc_core-eco"

# the patched copy that make eco-source writes
design = "build/eco/source/designs/nc_core_eco.json"

# Time-outs, as in signoff/nc_core.toml
patience = 4

# scan flops and the top's own chains come after synthesis
[[inserted]]
hold = { scan_en = 0, "u_cluster*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and the top's chains are stitched by location after global placement; scan_in[0] to [15] then run through the top's flops into the clusters' scan_in pins, which the clusters read only under scan_en, so they are held at 0 in both designs"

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

# a leak decode that also keeps the potential at a leak of 14, caught by the leak checks of the fire run
[[fault]]
patch = "tests/faults/leak_keep_decode.patch"
fails = "bench"

# the sign of slot 2 marked with a leak of 15 on accumulates and state loads, caught by the state loads after the loads run's fire at leak 15
[[fault]]
patch = "tests/faults/leak_keep_mark_plain.patch"
fails = "bench"

# the same mark on accumulates alone, caught by the writes after leak 15 at the end of the fire run
[[fault]]
patch = "tests/faults/leak_keep_mark_accumulate.patch"
fails = "bench"
