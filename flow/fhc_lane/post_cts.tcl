# fhc_lane repair after the clock tree

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Stitch the chains again in tree order
# Flops under one leaf buffer or slot gate follow each other, so only the hops between leaf
# groups carry the skew between two branches and the OCV derate on both. Chains stitched by
# placement cost about 4,000 more hold buffers; they were kept while the pool lay in bit
# slices, where tree order added 64 mm of wire and the detailed route did not converge
# (route-2). Each pool buffer now lies in one group, so a slot's registers sit together.
source $::env(FHC_ROOT)/flow/common/scan.tcl
source $::env(FHC_ROOT)/flow/common/hold_cells.tcl
source $::env(FHC_ROOT)/flow/fhc_lane/pool_margin.tcl
fhc_restitch_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  dfe_clk {15}
} {} tree

# Repair setup, with more in hand on the paths across the pool (flow/fhc_lane/pool_margin.tcl),
# then hold, on the built tree
# Port budgets count from the clock pins, so the first register of an input may need hold
# delay for the part of the tree's insertion that its budget does not cover.
estimate_parasitics -placement
fhc_with_pool_margin {repair_timing_helper -setup}
fhc_with_hold_cells {repair_timing_helper -hold}

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
