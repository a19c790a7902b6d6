# ---------------------------------------------------------------
# groute.tcl  Global route of the placed design for congestion
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set build $::env(PBUF_BUILD)
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------
# Bank row
# ---------------------------------------------------------------
# Crowded gcells are counted inside the row's bounding box, where only
# M5 to M7 pass over the macros.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_lx 1e9
set row_ly 1e9
set row_ux -1e9
set row_uy -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set row_lx [expr {min($row_lx, [$box xMin] / double($dbu))}]
    set row_ly [expr {min($row_ly, [$box yMin] / double($dbu))}]
    set row_ux [expr {max($row_ux, [$box xMax] / double($dbu))}]
    set row_uy [expr {max($row_uy, [$box yMax] / double($dbu))}]
}

set cells_all 0
set cells_row 0
set over_all  0
set over_row  0
set congestion [open $build/groute_congestion.rpt]
while {[gets $congestion line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
        set pending $over
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        incr cells_all
        incr over_all $pending
        if {$x > $row_lx && $x < $row_ux && $y > $row_ly && $y < $row_uy} {
            incr cells_row
            incr over_row $pending
        }
    }
}
close $congestion

set report [open $build/report_groute.txt w]
puts $report [format "bank row   %.1f %.1f %.1f %.1f um" $row_lx $row_ly $row_ux $row_uy]
puts $report [format "overflow   row %d gcells, %d tracks  die %d gcells, %d tracks" \
    $cells_row $over_row $cells_all $over_all]
foreach corner $::env(CORNERS) {
    puts $report [format "setup  %-5s wns %9.1f ps  tns %11.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
}
close $report

orfs_write_db $build/groute.odb
