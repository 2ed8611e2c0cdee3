# fhc_lane floorplan additions

source $::env(FHC_ROOT)/flow/common/scan.tcl

# Swap flops for scan flops
fhc_swap_scan_flops

# Place each PRB buffer of the pool as a group
source $::env(FHC_ROOT)/flow/fhc_lane/pool_groups.tcl
