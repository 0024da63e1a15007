# nc_core limits

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 0.7
macro_mw.fakeram7_64x28 = 0.7

# core clock, 1.02 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register clock, 100 MHz
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# mesh router
[[timing.port]]
name = ["mesh_*"]
modes = ["func", "shift"]
input_pct = [0, 38]
output_pct = [0, 40]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0, 4.5]
output_ns = [0, 4.5]

# sustained workload at 75% weight sparsity
[[goal]]
figure = "bench_updates_per_cycle"
min = 24

# outline of four clusters, their channels and the strip, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 143609
