# PRS engine faster speed grade, constraints of every mode: the core-cycle bounds at its 678.1 ps period

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The banks have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Core reset
# rst_core_n is asynchronous at the pin and enters only the first stage of the core reset synchronizer.
# Bound its wire so that the synchronizer sees it within a core cycle, and drop hold, which has no meaning for it.
set_max_delay 678.1 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Configuration crossing
# Each synchronizer's first stage takes a level from the other clock. Bound the wire to one core cycle so that
# the second stage gets the rest of its cycle to settle, and drop hold, which the two clocks never share.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins {u_config_crossing.u_request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins {u_config_crossing.u_request_sync.first_stage*/D}]

# The core's acknowledge returns to the fabric through a synchronizer.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_config_crossing.u_ack_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_config_crossing.u_ack_sync.first_stage*/D}]

# The core's idle flag reaches STATUS.IDLE through a synchronizer.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_config_crossing.u_idle_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_config_crossing.u_idle_sync.first_stage*/D}]

# The bus's ERROR rule holds the configuration fields from the request until IDLE. The core copies them at the
# first clk_core edge of the synchronized request and confirms the copy three edges later. A fabric reset clears
# them one clk_fab edge before it drops the request, and the core sees that reset before it confirms, so a copy of
# cleared fields is never used. Bound them like the request so that they settle before the copy.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins {u_config_crossing.cfg_*/D}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins {u_config_crossing.cfg_*/D}]

# Report crossing
# The core's request enters the fabric through a synchronizer.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_report_crossing.u_request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_report_crossing.u_request_sync.first_stage*/D}]

# The fabric's acknowledge returns to the core through a synchronizer.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins {u_report_crossing.u_ack_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins {u_report_crossing.u_ack_sync.first_stage*/D}]

# Words 0 to 4 of the report are loaded when the search finishes and have no reset, so they hold from the
# request until the acknowledge has returned, through a core reset too. The loop states of words 5 to 7 hold
# unless a core reset clears them. The fabric copies the report one synchronizer after the request. Bound them like
# the request so that they settle before the copy.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs.report[*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs.report[*/D}]

# Reset crossings
# Each domain sees the other's reset through a synchronizer in both crossings.
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins {u_config_crossing.u_fab_reset_sync.first_stage*/D u_report_crossing.u_fab_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins {u_config_crossing.u_fab_reset_sync.first_stage*/D u_report_crossing.u_fab_reset_sync.first_stage*/D}]
set_max_delay 678.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_config_crossing.u_core_reset_sync.first_stage*/D u_report_crossing.u_core_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_config_crossing.u_core_reset_sync.first_stage*/D u_report_crossing.u_core_reset_sync.first_stage*/D}]
