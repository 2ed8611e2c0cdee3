name,figure,value
fhc_lane,bench_lane_re_per_kcycle,1000
fhc_lane,cell_area_um2,9485.63
fhc_lane,core_area_um2,14834.5
fhc_lane,die_area_um2,15365.3
fhc_lane,excepted_endpoints,440
fhc_lane,exceptions,15
fhc_lane,hold_slack_ns,0.004032
fhc_lane,max_delays_ns,11.4112
fhc_lane,period_ns,0.94118
fhc_lane,power_mw,16.7327
fhc_lane,setup_slack_ns,0.015634
fhc_lane,synth_cells,45092
fhc_lane,timed_endpoints,61039
fhc_lane,wire_length_um,437762
fhc_top,bench_axis_gbps,48.41
fhc_top,bench_framer_entries_per_kcycle,757
fhc_top,cell_area_um2,8272.72
fhc_top,core_area_um2,122153
fhc_top,die_area_um2,125447
fhc_top,excepted_endpoints,1010
fhc_top,exceptions,25
fhc_top,hold_slack_ns,0.007937
fhc_top,max_delays_ns,10.9412
fhc_top,period_ns,0.94118
fhc_top,power_mw,177.336
fhc_top,setup_slack_ns,0.002646
fhc_top,synth_cells,46582
fhc_top,timed_endpoints,48520
fhc_top,wire_length_um,686596
