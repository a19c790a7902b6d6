# ---------------------------------------------------------------
# route_repair.tcl  Setup and hold on extracted wires
# ---------------------------------------------------------------
# The placement estimates put the clock later than extraction does,
# which leaves hold short at the fast corner once the wires are real.

set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 5 -hold_margin 10 \
    -extract_args "-ext_model_file $::env(RCX_RULES)"
