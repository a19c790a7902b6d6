# ---------------------------------------------------------------
# ir.tcl  First static IR estimate of the placed design
# ---------------------------------------------------------------

define_corners typ
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner typ $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Without a workload dump every net toggles at one flat rate, so the
# figures are estimates.
set activity $::env(PBUF_IR_ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input  -activity $activity

# The SRAMs' assumed power comes on top of their Liberty power, as at
# sign-off. Setting it alone would drop the Liberty part, which is most
# of a register file's 7 mW.
set macro_mw {fakeram_256x128 4.0 fakeram_256x64 2.0 fakeregfile_64x64 2.0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set liberty_w [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty_w + [dict get $macro_mw $master] * 1e-3}]
    }
}

report_power > $::env(PBUF_BUILD)/report_ir_power.txt

# ---------------------------------------------------------------
# Drop by net
# ---------------------------------------------------------------
set build  $::env(PBUF_BUILD)
set supply 0.7
set report [open $build/report_ir.txt w]
puts $report [format "activity %.2f, SRAM power assumed, typical corner, %.2f V" $activity $supply]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $build/vsrc_$net_name.loc -voltage_file $build/ir_$net_name.csv

    set worst 0.0
    set where {}
    set csv [open $build/ir_$net_name.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4} continue
        lassign [lrange $fields end-2 end] x y v
        set drop [expr {abs($v - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [list $x $y [lindex $fields 0]]
        }
    }
    close $csv
    puts $report [format "%s  worst drop %.2f mV, %.2f%% of supply, at %s" $net_name \
        [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $where]
}
close $report
