# fhc_top global routing settings

# Let the legalizer reach past the lanes
# The repair after global routing buffers long wires where their Steiner points lie, which can be
# the middle of a lane, 60 um from the nearest row. With the legalizer's default reach of 500
# sites and 100 rows (27 um), two such buffers stayed unplaced (DPL-0036) and stopped the flow.
# The reach is given in microns.
rename detailed_placement fhc_detailed_placement_default
proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {150 150}
  }
  fhc_detailed_placement_default {*}$args
}

# Repair slew and fanout after global routing with repeaters every 150 um and no BUFx2 or BUFx3
# A two-load net in u_framer ran 228 um from one BUFx6f and reached 0.35 ns of slew at SS after
# detailed routing, against the 0.32 ns limit, which the repair had met on its estimate
# (route-3). Hold repair, which follows, may still use the small buffers.
rename repair_design_helper fhc_repair_design_helper_default
proc repair_design_helper {} {
  set small [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  set_dont_use $small
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -max_wire_length 150
  unset_dont_use $small
}
