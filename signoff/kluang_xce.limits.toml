# Kluang-XCE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is charged 3.5 mW for the static IR drop
[power]
macro_mw = { fakeregfile_128x64 = 3.5 }

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["proc_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "shift", "capture"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# lane bus, at speed in func and capture
[[timing.port]]
name = ["lane_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# acquisition arm, stop and done, at speed in func and capture
[[timing.port]]
name = ["acq_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# register port
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# scan and test ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports while the test controller owns the clocks
[[timing.port]]
name = ["lane_*", "acq_*", "host_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: victim edges accumulated per 1000 proc_clk cycles at full offered rate
[[goal]]
figure = "bench_edges_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 183.24 x 122.16 um die (3:2, 50% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 22384.0
max = 22385.0
