# ---------------------------------------------------------------
# spare_route.tcl  Routing of the tie nets (or of a metal-only
# change), without repair
# ---------------------------------------------------------------
# Reads ECO_START and writes 5_route in the results folder, where the
# flow's final stage takes it up. Fill stays as the previous stage left
# it. ECO_REPORT receives the worst slack of each corner on extracted
# wires, and, where ECO_THROUGH names cells, the worst paths through them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

# Only the nets without wires are routed; the rest keep theirs
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -verbose 1

global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
set through {}
if {[info exists ::env(ECO_THROUGH)] && $::env(ECO_THROUGH) ne ""} {
    set through [get_cells -quiet $::env(ECO_THROUGH)]
}
set report [open $::env(ECO_REPORT) w]
foreach corner [sta::corners] {
    set name [$corner name]
    foreach kind {max min} {
        set path [find_timing_paths -path_delay $kind -corner $name -group_path_count 1]
        if {[llength $path] > 0} {
            set path [lindex $path 0]
            puts $report [format "eco_route %s %s worst slack %.1f ps from %s to %s" $name $kind \
                [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
        if {[llength $through] == 0} continue
        set path [find_timing_paths -through $through -path_delay $kind -corner $name -group_path_count 1]
        if {[llength $path] == 0} {
            puts $report "eco_route $name $kind through_changed none"
            continue
        }
        set path [lindex $path 0]
        puts $report [format "eco_route %s %s through_changed slack %.1f ps from %s to %s" $name $kind \
            [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
close $report
if {[llength $through] > 0} {
    report_checks -through $through -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -through $through -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts "spare_route: done"
