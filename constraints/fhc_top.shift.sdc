# fhc_top scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name dfe_clk$lane -period 10000 [get_ports dfe_clk$lane]
}
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 300 [all_clocks]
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

# Scan controls and resets
# The tester holds shift enable and test mode high and every reset released for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n dfe_rst_n0 dfe_rst_n1 dfe_rst_n2 dfe_rst_n3 mac_rst_n apb_rst_n}]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Reference points
# Budgets count from the mean arrival at each clock's registers, once the tree is built.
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

# Scan ports
# The tester's budget is 40% of the shift period each way.
set core_scan_bits {64 65 66 67 68 69 70 71 72 73 74}
foreach lane {0 1 2 3} {
  set dfe_outside [fhc_reference dfe_clk$lane]
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_bits [expr {16 * $lane + $chain}]
  }
  set dfe_bit [expr {16 * $lane + 15}]
  set_input_delay {*}$dfe_outside -max 4000 [get_ports "scan_in\[$dfe_bit\]"]
  set_input_delay {*}$dfe_outside -min 0 [get_ports "scan_in\[$dfe_bit\]"]
  set_output_delay {*}$dfe_outside -max 4000 [get_ports "scan_out\[$dfe_bit\]"]
  set_output_delay {*}$dfe_outside -min 0 [get_ports "scan_out\[$dfe_bit\]"]
}
foreach bit $core_scan_bits {
  set_input_delay {*}$core_outside -max 4000 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$core_outside -max 4000 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$mac_outside -max 4000 [get_ports {scan_in[75]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[75]}]
set_output_delay {*}$mac_outside -max 4000 [get_ports {scan_out[75]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[75]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[76]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[76]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[76]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[76]}]

# Functional ports
# Same budgets as in functional mode.
foreach lane {0 1 2 3} {
  set dfe_outside [fhc_reference dfe_clk$lane]
  set dfe_inputs [get_ports "dfe${lane}_valid dfe${lane}_data[*] dfe${lane}_port[*] dfe${lane}_sos dfe${lane}_time[*]"]
  set_input_delay {*}$dfe_outside -max 915 $dfe_inputs
  set_input_delay {*}$dfe_outside -min 0 $dfe_inputs
}
set_output_delay {*}$mac_outside -max 1280 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_output_delay {*}$mac_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_input_delay {*}$mac_outside -max 1020 [get_ports m_axis_tready]
set_input_delay {*}$mac_outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Crossings
# The clocks stay asynchronous in shift. Bound each crossing to one shift period and drop
# hold, which has no meaning between asynchronous clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
