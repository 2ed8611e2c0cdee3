# fhc_lane pin sides

# Put the DFE bus, its clock and its reset on the north edge, which faces the die edge, and every
# other pin on the south edge, which faces the queue logic between the SRAM pairs.
set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match dfe_* [$bterm getName]]} {
    lappend north [$bterm getName]
  } elseif {[$bterm getName] ne "core_clk"} {
    lappend south [$bterm getName]
  }
}
puts "Pins: [llength $north] on the north edge, [llength $south] on the south edge"

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Put core_clk at the middle of the south edge
# The top's trunk then ends at the lane's centre line, and the lane's tree reaches both halves
# of the lane alike.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $clock_x [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
