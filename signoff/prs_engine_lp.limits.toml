# PRS stitching and first-path engine, low-power revision: the block's function, outline and pins, flat ASAP7 block
kind = "block"
kit = "asap7"

# The block's function with both of its changes: planned size 50,000 placed cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw = { fakeram_256x64 = 3.0 }
workload = "test=workload"

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.8138

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Streams against the abutting positioning DSP
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite slave, its reset and its interrupt, across the modem fabric
[[timing.port]]
name = ["ahb_*", "irq", "rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, the core reset and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, a quarter of the 10 ns period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput with two lanes
[[goal]]
figure = "bench_max_transform_cycles"
max = 5800

# The block's outline, so that the revision drops into its place: die 202.23 x 135.54 um
[[goal]]
figure = "die_area_um2"
max = 27411

# Power on the whole sustained workload at TT: the block's 43.40 mW less 1.9 mW, about a sixth of its 10.9 mW
# of standard-cell power, from registers that hold their value, the bank network's registers, hold buffers and
# the clock tree's leaves
[[goal]]
figure = "power_mw"
max = 41.5
