# PRS stitching and first-path engine, derivative with wide banks: the low-power revision's function on four
# 256x128 banks, two sets of two, with four complex samples a word, flat ASAP7 block
kind = "block"
kit = "asap7"

# The low-power revision with four-sample words: planned size about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

# Each bank twice as wide as the block's is assumed to draw twice the block's 3 mW, so the four banks draw the
# block's 24 mW
[power]
macro_mw = { fakeram_256x128 = 6.0 }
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

# Outline fixed at the derivative's RTL freeze from the 47% starting utilization: die 203.040 x 136.080 um
[[goal]]
figure = "die_area_um2"
max = 27630

# Power on the whole sustained workload at TT: the low-power revision's 40.69 mW less about 3.5 mW of the banks'
# Liberty power, since half the macros leak half as much and the transform, derotator and search make half the
# accesses, plus about 1 mW for the registers that group four samples a word and the new bank clock tree
[[goal]]
figure = "power_mw"
max = 38.5
