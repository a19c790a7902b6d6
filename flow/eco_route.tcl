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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco_route: done"
