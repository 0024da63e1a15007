# nc_cluster limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.1
macro_mw.fakeregfile_128x64 = 1.6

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

# outline at 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 29104
