# Jorunna-QPS sign-off configuration
include = ["signoff/jorunna_qps.limits.toml", "flow/bumps.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build"

[files]
synth = "$build/syn/jorunna_qps.synth.v"
def = "$build/final/jorunna_qps.def"
gds = "$build/final/jorunna_qps.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# port budgets the specification leaves to the project
# scan pins in every mode: 30% of the clock period outside, because the scan
# flops' scan-input setup is checked whatever scan_en holds
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]

# shift: the tester drives the raw resets as synchronous inputs, as it does the scan pins
[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["shift"]
input_pct = [0, 30]

# shift: the functional ports keep their budgets
[[timing.port]]
name = ["db_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cpl*"]
modes = ["shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["gnt*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# macros with the project's own behavioural models
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# ports the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has a field above bit 10, so the upper data bits and their byte strobes are not stored"

# reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "both resets are asserted and released through two-flop synchronizers in their own domains"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the scan ports stand in the RTL, outputs tied low"

# release 1.7 against release 1.6
# The completion unit changes, so the block is laid out again on release 1.6's floorplan.
[frozen]
start = "$build/release-1.6/build/final/jorunna_qps.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 changes the RTL of the completion unit, the scheduler's tag count and the BIST start, so its cells, placement and routing are new, while its outline, ports and pin shapes stay those of release 1.6 for chip integration"

# speed grade: clk at 1 GHz and axi_clk at half of it in func and mbist
# The locked limits bound the periods at 850 MHz; these goals hold the faster grade.
[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "period_axi_clk_ns"
max = 2.000

# setup margin: at least 2% of the clk period at SS in func
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

# outline: an L of at most 43,851 um2, 85% of release 1.5's 51,589 um2, around release 1.5's
# 136.026 x 123.660 um notch, which is a box of at most 60,672 um2
[[goal]]
figure = "die_area_um2"
max = 60672

# logic power, at least 20% below release 1.2's 11.200 mW (36.704 mW in all, 25.504 mW of it the
# macros, both from release 1.2's sign-off)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.960

# generated documents, committed from the release layout
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "$build/final/views/pin_order.rst"

[[rebuilt]]
committed = "doc/spare_map.csv"
built = "$build/final/views/spare_map.csv"
