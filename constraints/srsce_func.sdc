current_design srsce

# clocks
create_clock -name clk -period 904.224 [get_ports clk]
create_clock -name csr_clk -period 1808.448 -waveform {0 904.224} [get_ports csr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is tied low by the tester outside scan shift, which turns every scan flop to its functional input
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM model is typical only, so its arcs take 10% each way and its setup and hold times grow by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set csr_clk_outside [at_mean_arrival csr_clk]

# input stream, west edge
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_outside -max 362 $s_axis_inputs
set_input_delay {*}$clk_outside -min 0 $s_axis_inputs
set_output_delay {*}$clk_outside -max 362 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# output stream, east edge
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_outside -max 452 $m_axis_outputs
set_output_delay {*}$clk_outside -min 0 $m_axis_outputs
set_input_delay {*}$clk_outside -max 452 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# axi4-lite and resets, north edge
set s_axil_inputs [get_ports {s_axil_*} -filter "direction == input"]
set s_axil_outputs [get_ports {s_axil_*} -filter "direction == output"]
set_input_delay {*}$csr_clk_outside -max 900 $s_axil_inputs
set_input_delay {*}$csr_clk_outside -min 0 $s_axil_inputs
set_output_delay {*}$csr_clk_outside -max 900 $s_axil_outputs
set_output_delay {*}$csr_clk_outside -min 0 $s_axil_outputs
set_input_delay {*}$csr_clk_outside -max 900 [get_ports {rst_n csr_rst_n}]
set_input_delay {*}$csr_clk_outside -min 0 [get_ports {rst_n csr_rst_n}]

# scan ports, north edge
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 900 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 900 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$csr_clk_outside -max 900 [get_ports {scan_in[7]}]
set_input_delay {*}$csr_clk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr_clk_outside -max 900 [get_ports {scan_out[7]}]
set_output_delay {*}$csr_clk_outside -min 0 [get_ports {scan_out[7]}]
# with scan_en low a scan input reaches only scan pins that the flops ignore, so two cycles keep those pins timed
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
# the hold check of those scan pins stays on the launching edge
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
# a scan output only repeats the last flop of its chain and is read by the tester in shift mode, where it is timed
set_false_path -to [get_ports {scan_out[*]}]
