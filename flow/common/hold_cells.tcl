# Hold cells for hold repair

# Run a command with the kit's hold cells HB1xp67 to HB4xp67 free for use
# The platform's list of unused cells bars every xp cell, and synthesis took HB cells as its
# buffers when they were free (1,330 in the lane). Hold repair takes the buffer with the most
# delay at FF, and HB4xp67 gives 34 ps for 0.102 um2 where BUFx2 gives 13 ps for 0.073 um2.
proc fhc_with_hold_cells {command} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[llength $cells] == 0} {
    error "no HB hold cells in the loaded libraries"
  }
  unset_dont_use $cells
  set failed [catch {uplevel 1 $command} message options]
  set_dont_use $cells
  return -options $options $message
}
