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
