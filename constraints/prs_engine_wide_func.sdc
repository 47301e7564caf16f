# PRS engine derivative with wide banks, functional mode

# Core clock
create_clock -name clk_core -period 813.8 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Scan shift off, so the scan muxes select the functional data and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Derates, crossings and the core reset
source constraints/prs_engine_wide_common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Streams against the abutting positioning DSP
set core_outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 325 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 325 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-Lite slave, its reset and the interrupt across the modem fabric
set fab_outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan chain ends, timed like the streams; scan_en holds the outputs low in this mode
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 325 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 325 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$fab_outside -max 325 [get_ports {scan_in[11]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fab_outside -max 325 [get_ports {scan_out[11]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[11]}]
