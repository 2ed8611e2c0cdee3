# Extra hold margin on the packer's output queue during the flow's hold repair

# u_packer's output queue (3 entries of 69 registers, each behind its own large clock gate) takes
# its data from the emit registers, which hang on the free-register tree. The large gates' branch
# came later after routing than the estimate had it (lane clock-tree record), and the hold from
# emit_second_data into the queue missed by 0.3 ps at FF with 10 ps in hand at global route
# (route-9) and kept 0.9 ps with 14 ps (route-10); those were the lane's worst hold paths. With
# 20 ps for every path the repair after global routing had placed more than 3.5% of the cell area
# in hold buffers, mostly on scan hops, and was stopped.
#
# During the hold repair only, the queue registers' clock pins get a hold uncertainty larger than
# the clock's by 8 ps. A pin's uncertainty replaces the clock's for the paths that it captures,
# and is removed again after the repair, so the stage's written constraints and every later
# report are unchanged.
proc fhc_with_queue_hold_margin {command} {
  set extra 8.0
  # 3 entries of 64 data, 3 port, a word and a close register; their clock gates are left out
  set cells [get_cells -quiet {u_packer/g_queue[*].*} -filter "ref_name !~ ICG*"]
  set pins [get_pins -quiet -of_objects $cells -filter "name == CLK"]
  if {[llength $cells] != 207 || [llength $pins] != 207} {
    error "queue hold margin: found [llength $cells] queue registers and [llength $pins] clock pins, expected 207"
  }
  set handle [open $::env(FHC_FUNC_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $text -> base]} {
    error "queue hold margin: no hold uncertainty in $::env(FHC_FUNC_SDC)"
  }
  set_clock_uncertainty -hold [expr {$base + $extra}] $pins
  puts "Queue hold margin: $extra ps more hold uncertainty ([expr {$base + $extra}] ps) on [llength $pins] queue registers during the repair"
  set failed [catch {uplevel 1 $command} message options]
  unset_clock_uncertainty -hold $pins
  return -options $options $message
}
