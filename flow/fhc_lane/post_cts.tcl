# fhc_lane repair after the clock tree

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Stitch the chains again by placement, with port registers at their ends
# Each core_clk chain starts and ends on a port register, whose leaf is on the early branch,
# since its scan ports are timed from the lane's pin like the functional ports. Starting on an
# inner register, about 255 ps after the pin, took about 300 ps of hold buffers behind each
# scan input, which the top then missed in setup by up to 286 ps at its clock-tree stage.
# In between, the chains follow placement rather than the tree. A byte gate's eight registers
# lie in eight bit slices of the pool, so chains in tree order added 64 mm of wire (375 mm
# against 306 mm of half-perimeter in all), and the detailed route did not converge (route-2).
# Placement order costs about 4,000 more hold buffers.
source $::env(FHC_ROOT)/flow/common/scan.tcl
fhc_restitch_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  dfe_clk {15}
} {core_clk clk_port_leaf*} place

# Repair setup, then hold, on the built tree
# Port budgets count from the clock pins, so the first register of every input needs hold
# delay for the tree's insertion.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
