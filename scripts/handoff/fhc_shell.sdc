# Integration shell constraints

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name mac_clk -period 2560 [get_ports mac_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_groups -asynchronous -group core_clk -group mac_clk -group apb_clk

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks mac_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Shell ports
# Half a period each way keeps the shell's own ports out of the worst paths.
foreach clock {core mac apb} {
  set period [get_property [get_clocks ${clock}_clk] period]
  set_input_delay [expr {$period / 2}] -clock ${clock}_clk [get_ports ${clock}_d]
  set_output_delay [expr {$period / 2}] -clock ${clock}_clk [get_ports ${clock}_q]
}
set_clock_transition 20 [all_clocks]
set_input_transition 20 [get_ports {core_d mac_d apb_d}]
set_load 1 [get_ports {core_q mac_q apb_q}]
