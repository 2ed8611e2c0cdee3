# Extra setup margin on the paths across the pool during the flow's setup repair

# Two groups of lane_stage registers are reached through selects across all 18 PRB buffers of
# the pool, so their paths' wires cross the pool:
# - the running sums (low, carry, high and largest; 51 registers behind each buffer's sum gate).
#   The next sums of the buffer written come from a select across every buffer, an adder and a
#   compare, and go back to every buffer. The repair after global routing met these paths with its
#   30 ps in hand, and detailed routing took back 55 ps from them (route-8: -25.5 ps on
#   g_buffer[0].largest[3] on the ECO's extraction; eco-6: -24.5 ps at SS in sign-off on 20
#   endpoints from g_buffer[16].largest to g_buffer[0].largest), about 20 ps of it in the routed
#   skew between the sum gates' feed buffers (lane clock-tree record). They get 40 ps more.
# - the head's token (tok_*, 71 registers), read from the buffer that head_select names through
#   synthesis's BUFx2 trees of ten loads each. It was the lane's only setup miss once the sums had
#   their margin: -12.2 ps at SS (route-9, 40 ps more) and -8.4 ps (route-10, 40 ps more) from
#   head_select to tok_prb[4]. On route-10 that path read +80.0 ps on the placement estimate of
#   the routed database and -8.4 ps in sign-off: its nets' extracted capacitance was 10 to 25%
#   above the estimate and its data path 100 ps slower. They get 80 ps more.
#
# During the setup repair only, the clock pins of each group get a setup uncertainty larger than
# the clock's by its extra margin, so the repair keeps that much more in hand on these paths. A
# pin's uncertainty replaces the clock's for the paths that it captures, and is removed again
# after the repair, so the stage's written constraints and every later report are unchanged.
proc fhc_with_pool_margin {command} {
  # 18 buffers of 17 low, 1 carry, 18 high and 15 largest registers
  set sums [get_cells -quiet {u_stage/g_buffer[*].low[*]* u_stage/g_buffer[*].carry*
    u_stage/g_buffer[*].high[*]* u_stage/g_buffer[*].largest[*]*}]
  if {[llength $sums] != 918} {
    error "pool margin: found [llength $sums] running-sum registers, expected 918"
  }
  # valid, marker, port (3), parity, buf (5), prb (9), energy (35), peak (15) and last
  set tokens [get_cells -quiet {u_stage/tok_*}]
  if {[llength $tokens] != 71} {
    error "pool margin: found [llength $tokens] token registers, expected 71"
  }
  # The clock's own setup uncertainty (ps), as the functional constraints set it
  set handle [open $::env(FHC_FUNC_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} $text -> base]} {
    error "pool margin: no setup uncertainty of core_clk in $::env(FHC_FUNC_SDC)"
  }
  set all_pins {}
  foreach {name cells extra} [list "running-sum" $sums 40.0 "token" $tokens 80.0] {
    set pins [get_pins -of_objects $cells -filter "name == CLK"]
    if {[llength $pins] != [llength $cells]} {
      error "pool margin: found [llength $pins] clock pins on the [llength $cells] $name registers"
    }
    set_clock_uncertainty -setup [expr {$base + $extra}] $pins
    puts "Pool margin: $extra ps more setup uncertainty ([expr {$base + $extra}] ps) on [llength $pins] $name registers during the repair"
    lappend all_pins {*}$pins
  }
  set failed [catch {uplevel 1 $command} message options]
  unset_clock_uncertainty -setup $all_pins
  return -options $options $message
}
