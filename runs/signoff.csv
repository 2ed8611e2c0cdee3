name,figure,value
fhc_lane,bench_lane_re_per_kcycle,1000
fhc_lane,cell_area_um2,9529.4
fhc_lane,core_area_um2,14834.5
fhc_lane,die_area_um2,15365.3
fhc_lane,excepted_endpoints,440
fhc_lane,exceptions,15
fhc_lane,hold_slack_ns,-0.002465
fhc_lane,max_delays_ns,11.4112
fhc_lane,period_ns,0.94118
fhc_lane,power_mw,17.3384
fhc_lane,setup_slack_ns,-0.097097
fhc_lane,synth_cells,45138
fhc_lane,timed_endpoints,61001
fhc_lane,wire_length_um,417333
