# fhc_lane ECO edits, made ahead of the repair on the extracted wires

# Estimate the wires of every net that the repair creates or changes at three times the
# platform's signal resistance and one and a half times its capacitance
# Nets that keep their cells keep their extracted wires; the rest get the placement estimate.
# The first ECO of route-6 split the pool-read select nets on the platform's estimate, and after
# its detailed route 30 pins on the new nets were still over the 0.32 ns slew limit at SS, up to
# 0.418 ns. On that routed database the estimate gave those 30 pins 84 to 101 ps of slew where
# extraction gave 321 to 418 ps: a 16-load net of a BUFx16f across 86 um of the pool's bit slices
# carried 39.4 fF of wire and 9.27 kOhm in 208 segments, about 1.5 times the wire of its Steiner
# tree at 40 ohm/um with its vias, against 32 ohm/um in the estimate. On the same database the
# estimate gave those pins 132 to 285 ps at 2.5 times the resistance and 1.5 times the
# capacitance, and 144 to 354 ps at 3 and 1.6 times; with 3 and 1.5 times and the repair's 25%
# slew margin, such nets are split further.
set_wire_rc -signal -resistance [expr {3.0 * 3.23151E-02}] -capacitance [expr {1.5 * 1.73323E-01}]
puts "ECO: signal wires of changed nets estimated at 3x resistance and 1.5x capacitance"

# Give the slot gates whose registers see a slow clock edge the kit's stronger gate
# A slot gate drives its 32 registers itself. After the detailed route of route-7, 172 clock pins
# under a few such ICGx5 gates saw up to 72 ps of slew at TT against sign-off's 60 ps. A gate
# whose loads see more than 70 ps at SS on the extracted wires becomes an ICGx6p67DC, which has
# the same pins and twice the drive.
set stronger [lindex [get_lib_cells */ICGx6p67DC_ASAP7_75t_SL] 0]
set swapped 0
foreach cell [get_cells -hierarchical -filter "ref_name == ICGx5_ASAP7_75t_SL"] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match *u_slot_gate* [$inst getName]]} {
    continue
  }
  set worst 0.0
  set gclk [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 70.0} {
    replace_cell $cell $stronger
    incr swapped
  }
}
puts "ECO: $swapped slot gates swapped for ICGx6p67DC"

# Set up the parasitics again as the ECO stage did after its extraction
# A cell replaced outside the repair left it with EST-0104 (inconsistent parasitics state); the
# extracted wires of the swapped gates' nets still hold, since their pins did not change.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
