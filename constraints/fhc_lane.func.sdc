# fhc_lane functional mode

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name dfe_clk -period 2034.51 [get_ports dfe_clk]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 61.04 [get_clocks dfe_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan controls
# Shift is a mode of its own, so both controls are held low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Queue, section-table, rate-loop and register buses on core_clk
# Delays count from the lane's core_clk pin. At SS the top's registers on lane paths see core_clk
# 95 to 130 ps after the lane's pin, and the lane's registers 120 to 185 ps after it, as the
# specification's clock arrival windows give.
# Input: 130 ps launch, 70 ps clock to output and 280 ps of top wiring and logic.
set core_inputs [get_ports {sec_rvalid sec_rport[*] sec_rparity sec_rdata[*] rl_offset[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock core_clk -max 480 $core_inputs
# Earliest change: 70 ps launch and 10 ps clock to output at FF, less 20 ps.
set_input_delay -clock core_clk -min 60 $core_inputs

# Output: the port register launches at most 185 ps after the pin and needs 70 ps clock to
# output and 140 ps to the pin, 415 ps with the late derate, and with the setup uncertainty the
# period leaves 495 ps to the top.
set core_outputs [get_ports {q_valid q_kind[*] q_port[*] q_data[*] sec_req sec_port[*] sec_symbol[*] sec_parity cfg_ack cfg_rdata[*]}]
set_output_delay -clock core_clk -max 495 $core_outputs
# Top registers capture at most 130 ps after the pin, behind at least 40 ps of top wiring.
set_output_delay -clock core_clk -min -90 $core_outputs

# DFE bus on dfe_clk
# The top's 915 ps budget counts from its dfe_clkN port, which sits on the die edge right above
# the lane. The bus reaches the lane pins through a port buffer and at most 30 ps of wire, while
# the clock wire adds nothing that can be counted on.
set dfe_inputs [get_ports {dfe_valid dfe_data[*] dfe_port[*] dfe_sos dfe_time[*]}]
set_input_delay -clock dfe_clk -max 945 $dfe_inputs
set_input_delay -clock dfe_clk -min 0 $dfe_inputs

# Scan ports
# Chains never shift in this mode, but the ports stay timed. The top's budget of its scan ports
# counts from the mean arrival of its registers, 75 to 95 ps after this pin at SS and 56 to 72 ps
# after it at FF, so the two levels' budgets add up to one period: 95 ps to that reference, the
# top's 235 ps and 60 ps of port buffer and wire make 390 ps in, and 235 ps and 60 ps less the
# reference's least lead of 75 ps make 220 ps out. Data must reach the top's outputs after its
# reference at FF.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock core_clk -max 390 $core_scan_in
set_input_delay -clock core_clk -min 60 $core_scan_in
set_output_delay -clock core_clk -max 220 $core_scan_out
set_output_delay -clock core_clk -min -75 $core_scan_out
set_input_delay -clock dfe_clk -max 814 [get_ports {scan_in[15]}]
set_input_delay -clock dfe_clk -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock dfe_clk -max 814 [get_ports {scan_out[15]}]
set_output_delay -clock dfe_clk -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets assert asynchronously and are released through fhc_rstsync, so only the wire
# into the synchronizers is bounded, to half a core_clk period. Hold has no meaning there.
set_max_delay 470 -ignore_clock_latency -from [get_ports {core_rst_n dfe_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dfe_rst_n}]

# Input FIFO between dfe_clk and core_clk
# Gray pointers cross through two-flop synchronizers, and the words are read from the FIFO's
# own registers once the pointer says so. Bound both directions to one core_clk period so the
# pointer bits stay within one sample of each other and a word settles before it is used.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]
