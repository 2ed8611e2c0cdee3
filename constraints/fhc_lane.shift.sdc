# fhc_lane scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name dfe_clk -period 10000 [get_ports dfe_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan controls and resets
# The tester holds shift enable and test mode high and both resets released for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n dfe_rst_n}]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Scan ports
# The tester's budget is 40% of the shift period each way at the top's ports, counted from the
# mean arrival of the top's registers. As in the functional mode, 95 ps to that reference and
# 60 ps of port buffer and wire make 4,155 ps in, and 4,000 ps and 60 ps less the reference's
# least lead of 75 ps make 3,985 ps out.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock core_clk -max 4155 $core_scan_in
set_input_delay -clock core_clk -min 60 $core_scan_in
set_output_delay -clock core_clk -max 3985 $core_scan_out
set_output_delay -clock core_clk -min -75 $core_scan_out
set_input_delay -clock dfe_clk -max 4000 [get_ports {scan_in[15]}]
set_input_delay -clock dfe_clk -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock dfe_clk -max 4000 [get_ports {scan_out[15]}]
set_output_delay -clock dfe_clk -min 0 [get_ports {scan_out[15]}]

# Functional ports
# Same budgets as in functional mode, counted from the lane's clock pins.
set core_inputs [get_ports {sec_rvalid sec_rport[*] sec_rparity sec_rdata[*] rl_offset[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock core_clk -max 480 $core_inputs
set_input_delay -clock core_clk -min 60 $core_inputs
set core_outputs [get_ports {q_valid q_kind[*] q_port[*] q_data[*] sec_req sec_port[*] sec_symbol[*] sec_parity cfg_ack cfg_rdata[*]}]
set_output_delay -clock core_clk -max 495 $core_outputs
set_output_delay -clock core_clk -min -90 $core_outputs
set dfe_inputs [get_ports {dfe_valid dfe_data[*] dfe_port[*] dfe_sos dfe_time[*]}]
set_input_delay -clock dfe_clk -max 945 $dfe_inputs
set_input_delay -clock dfe_clk -min 0 $dfe_inputs

# Input FIFO between dfe_clk and core_clk
# The clocks stay asynchronous in shift. Bound both directions to one shift period and drop
# hold, which has no meaning between asynchronous clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]
