# ---------------------------------------------------------------
# failing_endpoints.tcl  Every setup endpoint under a slack bound
# ---------------------------------------------------------------
# Runs in the flow's environment on one stage's database, with the
# parasitics that report_stage.tcl uses for that stage, and writes one
# line per endpoint (slack, startpoint, endpoint, depth) at the slow
# corner to FAILING_OUT. scripts/endpoint_classes.py groups them.
# FAILING_STAGE: place, cts or grt; FAILING_SLACK_PS: the bound (0).

set stage $::env(FAILING_STAGE)
set files {
    place {3_place.odb 3_place.sdc}
    cts   {4_cts.odb   4_cts.sdc}
    grt   {5_1_grt.odb 5_1_grt.sdc}
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design {*}[dict get $files $stage]
switch $stage {
    place { estimate_parasitics -placement }
    cts   { set_propagated_clock [all_clocks]; estimate_parasitics -placement }
    grt   { set_propagated_clock [all_clocks]; read_guides $::env(RESULTS_DIR)/route.guide
            estimate_parasitics -global_routing }
}
set bound 0.0
if {[info exists ::env(FAILING_SLACK_PS)]} { set bound $::env(FAILING_SLACK_PS) }

proc pin_label {pin} {
    if {[get_property $pin is_port]} { return [get_property $pin name] }
    return [get_full_name $pin]
}

set out [open $::env(FAILING_OUT) w]
puts $out "# slack_ps startpoint endpoint depth (setup, corner slow, stage $stage, bound $bound ps)"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
               -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
    set start [pin_label [get_property $path startpoint]]
    set end   [pin_label [get_property $path endpoint]]
    set depth [expr {[llength [get_property $path points]] / 2}]
    puts $out [format "%.1f %s %s %d" [get_property $path slack] $start $end $depth]
}
close $out
puts "failing endpoints: [llength $paths]"
