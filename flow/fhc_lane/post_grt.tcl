# fhc_lane repair after global routing

# Hold the global route's parasitics fixed during repair
# With the global route as the parasitics source, every buffer that repair inserts reroutes its
# nets at once, and in the lane's crowded pool hold repair placed 25 buffers in 10 minutes. The
# route's estimate is written out and read back over a placement estimate, so that a repaired net
# alone is estimated again, from placement, and the router takes all of them in one pass after.
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
read_spef $grt_spef

# Repair slew, capacitance, setup and hold
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Legalize the repair buffers and route their nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect
estimate_parasitics -global_routing
report_tns
report_wns
