# fhc_lane global routing settings

# Let clock nets use every routing layer
# Held to M4 and M5 as the platform sets, the pool's gated leaves detoured around the crowded
# bit slices, and one leaf net of a slot gate grew to 78 fF and 256 ps at FF.
set_routing_layers -signal M2-M5 -clock M2-M5

# Derate M2 and M3 by 25% and M4 and M5 by 15%
# With the chains stitched by placement the global route ends clean at these derates (grt-14),
# and their guides left the detailed router 33,121 violations after its first round against
# 39,634 at 15% and 5% (route-4 and route-3), which it cleared in far fewer rounds.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15

# Split nets of over 32 loads in the repair after global routing
# A pool read select of 147 loads on one BUFx24 met its slew at global route, and after detailed
# routing reached 505 ps at its far pins and cost its paths 97 ps of setup (route-4).
set_max_fanout 32 [current_design]

# Keep BUFx2 and BUFx3 out of the repair of slew and fanout after global routing
# That repair drove the groups of 32 loads from BUFx2 cells, and after detailed routing 157
# pins on those nets, scan_en at the byte gates' test enables among them, were up to 0.47 ns
# over the 0.32 ns limit at SS (route-5). Hold repair, which follows, may still use them.
rename repair_design_helper fhc_repair_design_helper_default
proc repair_design_helper {} {
  set small [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  set_dont_use $small
  fhc_repair_design_helper_default
  unset_dont_use $small
}

# Repair setup first, with more in hand on the paths across the pool, then hold, with more in hand
# on the packer's output queue and the kit's hold cells free
source $::env(FHC_ROOT)/flow/common/hold_cells.tcl
source $::env(FHC_ROOT)/flow/fhc_lane/pool_margin.tcl
source $::env(FHC_ROOT)/flow/fhc_lane/queue_hold_margin.tcl
rename repair_timing_helper fhc_repair_timing_helper_default
proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    return [fhc_repair_timing_helper_default {*}$args]
  }
  fhc_with_pool_margin {fhc_repair_timing_helper_default -setup}
  fhc_with_queue_hold_margin {fhc_with_hold_cells {fhc_repair_timing_helper_default -hold}}
}
