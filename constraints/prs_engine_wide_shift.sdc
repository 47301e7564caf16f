# PRS engine derivative with wide banks, scan shift mode

# Clocks at the tester rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates, crossings and the core reset
source constraints/prs_engine_wide_common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core domain ports, scan chains 0 to 10 among them
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric domain ports and scan chain 11
set fab_outside [at_mean_arrival clk_fab]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n scan_in[11]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[11]}]
set_input_delay {*}$fab_outside -max 2500 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 2500 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Scan enable from the tester
# It stays free, so that its tree to the SE pins of the flops and clock gates is timed against both clocks, and the
# capture paths between its edges are timed at the tester rate.
set_input_delay {*}$core_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]
