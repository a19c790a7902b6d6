# ---------------------------------------------------------------
# eco2_route.tcl  Routing of the patched nets, without repair
# ---------------------------------------------------------------
# Reads ECO_START and writes 5_route in the results folder, where the
# flow's final stage takes it up. ECO_REPORT receives the slack of the
# paths through the new cells on extracted wires.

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

# Paths through the new cells
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
set new_cells [get_cells -quiet eco2_*]
set new_flops [get_cells -quiet {u_tx_dma.ack_yield*}]
set report [open $::env(ECO_REPORT) w]
puts $report "eco_route new_cells [llength $new_cells] new_flops [llength $new_flops]"
foreach corner [sta::corners] {
    set name [$corner name]
    foreach kind {max min} {
        set setup_path [find_timing_paths -through $new_cells -path_delay $kind -corner $name -group_path_count 1]
        set flop_path [find_timing_paths -through $new_flops -path_delay $kind -corner $name -group_path_count 1]
        foreach {label path} [list through_new_cells $setup_path through_new_flop $flop_path] {
            if {[llength $path] == 0} {
                puts $report "eco_route $name $kind $label none"
                continue
            }
            set path [lindex $path 0]
            puts $report [format "eco_route %s %s %s slack %.1f ps from %s to %s" $name $kind $label \
                [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
    }
}
close $report
report_checks -through $new_cells -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -through $new_cells -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "eco_route: done"
