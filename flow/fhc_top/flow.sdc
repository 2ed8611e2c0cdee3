# fhc_top constraints for the flow

# Port budgets of the flow's sessions
# Every session of the flow counts the port budgets from at_mean_arrival's register of that
# session, and not from the reference registers that the constraints name for sign-off, which are
# read on the final layout (see the constraints' "Reference registers").
set ::fhc_session_references 1
source $::env(FHC_FUNC_SDC)

# Free shift enable so that placement and repair also see the scan paths, whose hold is
# repaired here at the functional clock.
unset_case_analysis [get_ports scan_en]

# Free test_mode too, so that the flow buffers it and repairs its slew
# Held by case analysis, the port is skipped by buffer_ports and its net by repair_design, and
# it drove the reset synchronizers' bypass gates across the top from the pin, with 3.24 ns of
# slew at SS (route-2). It has no input delay, so freeing it adds no timed path.
unset_case_analysis [get_ports test_mode]
