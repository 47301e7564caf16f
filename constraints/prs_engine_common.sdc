# PRS engine, constraints of every mode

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
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
