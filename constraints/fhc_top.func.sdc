# fhc_top functional mode

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name dfe_clk$lane -period 2034.51 [get_ports dfe_clk$lane]
}
create_clock -name mac_clk -period 2560 [get_ports mac_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 61.04 [get_clocks dfe_clk*]
set_clock_uncertainty -setup 76.8 [get_clocks mac_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs
# The fakeram models have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Scan controls
# Shift is a mode of its own, so both controls are held low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Reference points
# Other budgets count from the mean arrival at each clock's registers, once the tree is built.
source /opt/signoff/sdc.tcl

# Reference registers: begin
# Sign-off reads these constraints in one session a corner, where at_mean_arrival alone would take
# the register nearest that corner's mean, a different one at each corner. Once the tree is built,
# the budgets count instead from one register per clock at every corner: the top's flip-flop whose
# clock arrival (midway between early and late) lies nearest the mean of the top's flip-flops at
# SS, TT and FF together on the final layout, by the least largest distance, ties by name. The
# table below is written by scripts/handoff/reference_points.py --registers, which make signoff
# runs on its own final layout before sign-off, and the same script in make handoff fails when the
# final layout gives other registers. The flow's sessions do not use the table. A clock keeps
# at_mean_arrival's register of each session where that flip-flop lies more than 1% of the mean
# from it at some corner, since sign-off restates the budgets against the mean within 1% (mac_clk,
# whose flip-flops arrive in two groups), and a clock that reaches none of the top's flip-flops
# keeps at_mean_arrival's words, which count from its port. The flow's own sessions
# (flow/fhc_top/flow.sdc) set fhc_session_references and keep at_mean_arrival.
proc fhc_reference {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] == 2 || [info exists ::fhc_session_references]
      || ![dict exists $::fhc_reference_registers $clock]} {
    return $words
  }
  set name [dict get $::fhc_reference_registers $clock]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "fhc_reference: $name is not one pin of the design"
  }
  return [list -clock $clock -reference_pin [lindex $pin 0]]
}
# Written by scripts/handoff/reference_points.py --registers; do not edit.
set fhc_reference_registers {
  apb_clk {u_apb/hold_wdata[7]$_DFFE_PP_/CLK}
  core_clk {u_regs/g_count[2].low[2]$_SDFF_PN0_/CLK}
}
# Reference registers: end
set core_outside [fhc_reference core_clk]
set mac_outside [fhc_reference mac_clk]
set apb_outside [fhc_reference apb_clk]

# DFE buses
# Each cluster sends its clock with its bus, so the budget counts from the clock pin.
foreach lane {0 1 2 3} {
  set dfe_inputs [get_ports "dfe${lane}_valid dfe${lane}_data[*] dfe${lane}_port[*] dfe${lane}_sos dfe${lane}_time[*]"]
  set_input_delay -clock dfe_clk$lane -max 915 $dfe_inputs
  set_input_delay -clock dfe_clk$lane -min 0 $dfe_inputs
}

# AXI4-Stream on mac_clk
set_output_delay {*}$mac_outside -max 1280 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_output_delay {*}$mac_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_input_delay {*}$mac_outside -max 1020 [get_ports m_axis_tready]
set_input_delay {*}$mac_outside -min 0 [get_ports m_axis_tready]

# APB3 on apb_clk
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports
# Chains never shift in this mode, but the ports stay timed: core_clk's at 25% of the period, so
# that with the lanes' own budgets for these ports the two levels take one period (see the lane's
# SDC), and the others at 40% of their clock's period.
set core_scan_bits {64 65 66 67 68 69 70 71 72 73 74}
foreach lane {0 1 2 3} {
  set dfe_outside [fhc_reference dfe_clk$lane]
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_bits [expr {16 * $lane + $chain}]
  }
  set dfe_bit [expr {16 * $lane + 15}]
  set_input_delay {*}$dfe_outside -max 814 [get_ports "scan_in\[$dfe_bit\]"]
  set_input_delay {*}$dfe_outside -min 0 [get_ports "scan_in\[$dfe_bit\]"]
  set_output_delay {*}$dfe_outside -max 814 [get_ports "scan_out\[$dfe_bit\]"]
  set_output_delay {*}$dfe_outside -min 0 [get_ports "scan_out\[$dfe_bit\]"]
}
foreach bit $core_scan_bits {
  set_input_delay {*}$core_outside -max 235 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$core_outside -max 235 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$mac_outside -max 1024 [get_ports {scan_in[75]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[75]}]
set_output_delay {*}$mac_outside -max 1024 [get_ports {scan_out[75]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[75]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[76]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[76]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[76]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[76]}]

# Resets
# Every reset asserts asynchronously and is released through fhc_rstsync, so only the wire
# into the synchronizers is bounded. core_rst_n enters at the south-west corner and reaches
# synchronizers at the east end and in every lane, so the bound is one core_clk period.
# Hold has no meaning there.
set reset_ports [get_ports {core_rst_n dfe_rst_n0 dfe_rst_n1 dfe_rst_n2 dfe_rst_n3 mac_rst_n apb_rst_n}]
set_max_delay 941.18 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Lane reset pins
# The lanes' timing models keep no check on these pins, whose synchronizers sit inside the
# lanes, so the wire to each pin gets the same bound as the top's own synchronizers.
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/dfe_rst_n}]
set_max_delay 941.18 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets

# APB requests into core_clk
# Address and data stay stable while the four-phase request and acknowledge cross through
# two-flop synchronizers. One core_clk period bounds the request against its held data.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Output FIFO between core_clk and mac_clk
# Gray pointers cross through two-flop synchronizers, and beats are read from the FIFO's own
# registers. One core_clk period keeps the pointer bits within one sample of each other.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
