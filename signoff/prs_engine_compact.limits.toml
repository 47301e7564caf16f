# PRS stitching and first-path engine, area-recovery revision: the low-power revision's function and pins on a
# smaller outline of its own, flat ASAP7 block
kind = "block"
kit = "asap7"

# The revision's function with every unit at full size: planned size 50,000 placed cells; ceiling at twice that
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

# The occasion's time on the workload: the low-power revision's 13,063 cycles and a few cycles of pipeline depth, less
# than the 144 cycles that one more cycle a shared tone in each of the estimator's two passes would add
[[goal]]
figure = "bench_occasion_cycles"
max = 13150

# Outline from the 47% starting utilization at the revision's RTL freeze, which the project's floorplan check holds;
# this ceiling is the low-power revision's die of 27,411 um2 less about a twenty-fifth. With the flow's rounding to
# sites and rows it admits a 3:2 core of at most 196.182 x 130.680 um (die 26,348 um2), which at 47% holds 6,444 um2
# of synthesized cells beside the 5,618 um2 of banks by LEF areas, against the revision's 6,871 um2
[[goal]]
figure = "die_area_um2"
max = 26400

# Routed standard cells as a share of the core: at most the low-power revision's 8,148.53 of 26,685.3 um2, so that
# a smaller synthesis that repair grows back, or a denser start, does not pass for recovered silicon
[[goal]]
figure = "routed_cell_density"
value = "cell_area_um2 / core_area_um2"
max = 0.306

# Power on the whole sustained workload at TT: at most the low-power revision's 40.69 mW and 0.3 mW, so that fewer
# cells and shorter wires are not paid for with its clock gates or with faster cells
[[goal]]
figure = "power_mw"
max = 41.0
