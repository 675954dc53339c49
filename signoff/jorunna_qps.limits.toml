# Jorunna-QPS: the specification's limits for the block jorunna_qps (flat, one level)

kind = "block"
kit = "asap7"

# about 50,000 placed instances are planned; this ceiling is twice that,
# because synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% of the supply at 1.25 times the workload's power; static drop scales
# with current, so the bar at the workload's own power is 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power for IR analysis is 3.0 mW for each 2048x39 and 256x128 macro
# and 2.0 mW for each other (estimates). These figures are added to each
# macro's own Liberty power, 2.42 mW with its clock running at 850 MHz, so
# the large macros get the difference and the small ones, already above
# their 2.0 mW, get nothing.
macro_mw = { fakeram7_2048x39 = 0.6, fakeram_256x128 = 0.6 }

# scan shift: both clocks at 100 MHz
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

# configuration clock, 425 MHz, divided from the core clock at its source
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.0706]

# descriptor port, from the adjacent DMA block
[[timing.port]]
name = ["db_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# completion ports
[[timing.port]]
name = ["cpl*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]

# grant ports; the engines are far away in both directions
[[timing.port]]
name = ["gnt*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# AXI4-Lite, timed against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained workload and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_enqueue_cycles"
max = 5.0

[[goal]]
figure = "bench_grant_cycles"
max = 5.0

[[goal]]
figure = "bench_completion_grant_cycles"
max = 12

# outline at RTL freeze: the L of 46% starting utilization over the scan
# netlist and its macros, in a 274.212 x 249.480 um box with the northeast
# 136.026 x 123.660 um left to the DMA block; the figure counts the box
[[goal]]
figure = "die_area_um2"
max = 68411
