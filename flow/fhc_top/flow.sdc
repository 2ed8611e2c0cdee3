# fhc_top constraints for the flow

source $::env(FHC_FUNC_SDC)

# Free shift enable so that placement and repair also see the scan paths, whose hold is
# repaired here at the functional clock.
unset_case_analysis [get_ports scan_en]

# Free test_mode too, so that the flow buffers it and repairs its slew
# Held by case analysis, the port is skipped by buffer_ports and its net by repair_design, and
# it drove the reset synchronizers' bypass gates across the top from the pin, with 3.24 ns of
# slew at SS (route-2). It has no input delay, so freeing it adds no timed path.
unset_case_analysis [get_ports test_mode]
