# ---------------------------------------------------------------
# eco_route.tcl  Detailed route of the patched nets, then fill
# ---------------------------------------------------------------
# Reads ECO_START and writes 5_route in the results folder, where the
# flow's final stage takes it up.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

# Only the nets without wires are routed; the rest keep theirs
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -verbose 1

# The copied logic loads register outputs across the block and carries
# the table's response to the acknowledgement queue, so its nets need
# buffers for slew and load, and its new scan hops need hold delay. Both
# are repaired on extracted wires, as the flow's own route stage does.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 30 -hold_margin 10 -rounds 6 -more_rounds -all_gains \
    -extract_args "-ext_model_file $::env(RCX_RULES)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco_route: done"
