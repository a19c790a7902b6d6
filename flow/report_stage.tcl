# ---------------------------------------------------------------
# report_stage.tcl  Timing, area and Vt share of one stage
# ---------------------------------------------------------------
# REPORT_STAGE names the stage: place, cts, grt, route or final.

set stage $::env(REPORT_STAGE)
set files {
    place {3_place.odb   3_place.sdc}
    cts   {4_cts.odb     4_cts.sdc}
    grt   {5_1_grt.odb   5_1_grt.sdc}
    route {5_route.odb   5_route.sdc}
    final {6_final.odb   6_final.sdc}
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design {*}[dict get $files $stage]

switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    grt {
        set_propagated_clock [all_clocks]
        read_guides $::env(RESULTS_DIR)/route.guide
        estimate_parasitics -global_routing
    }
    route {
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    final {
        # One read for each corner, or the fast corner keeps the slow wires
        set_propagated_clock [all_clocks]
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
        }
    }
}

set build  $::env(PBUF_BUILD)
set report [open $build/report_$stage.txt w]

# Slack by corner
foreach corner $::env(CORNERS) {
    puts $report [format "setup  %-5s wns %9.1f ps  tns %11.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
}
foreach corner $::env(CORNERS) {
    puts $report [format "hold   %-5s wns %9.1f ps  tns %11.1f ps" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Cells and Vt share
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "cells  %d  area %.1f um2  macros %.1f um2  core %.1f um2  utilization %.1f%%" \
    $cells $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $report [format "slvt   %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Clock latency once a tree stands, latest corner
if {$stage ne "place"} {
    foreach clock {clk qclk} {
        set pins [all_registers -clock $clock -clock_pins]
        set latest 0.0
        set earliest 1e9
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            set latest   [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
        puts $report [format "clock  %-5s latency %6.1f to %6.1f ps, spread %5.1f ps over %d pins" \
            $clock $earliest $latest [expr {$latest - $earliest}] [llength $pins]]
    }
}
close $report

# ---------------------------------------------------------------
# Worst paths at the slow corner
# ---------------------------------------------------------------
# Depth counts the cells between launch and capture.
set worst [open $build/report_${stage}_worst.txt w]
puts $worst [format "%9s  %5s  %-50s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 20 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
        lappend cells [get_full_name [[get_property $point pin] instance]]
    }
    puts $worst [format "%9.1f  %5d  %-50s %s" [get_property $path_end slack] \
        [expr {max(0, [llength [lsort -unique $cells]] - 2)}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst
report_checks -path_delay max -scene slow -group_path_count 5 -sort_by_slack -fields {fanout} > $build/report_${stage}_paths.txt
report_checks -path_delay min -scene fast -group_path_count 5 -sort_by_slack -fields {fanout} > $build/report_${stage}_hold.txt
