# ---------------------------------------------------------------
# reference_arrivals.tcl  Register clock arrivals behind port budgets
# ---------------------------------------------------------------

set mode    $::env(ARRIVAL_MODE)
set corner  $::env(CORNERS)
set liberty $::env(ARRIVAL_LIBERTY)
set out     $::env(ARRIVAL_OUT)

source $::env(SCRIPTS_DIR)/util.tcl

# Libraries of the one corner
if {$liberty eq "mended"} {
    source $::env(PBUF_ROOT)/flow/mended_liberty.tcl
    read_mended_liberty [list $corner] [file join [file dirname $out] liberty]
} elseif {$liberty eq "kit"} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
    error "reference_arrivals: ARRIVAL_LIBERTY is kit or mended, not $liberty"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ARRIVAL_DESIGN)
read_spef $::env(ARRIVAL_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(PBUF_SDC)
set_propagated_clock [all_clocks]

# Each register's rising arrival, midway between early and late, and
# the reference pin and mean that the constraints count the budgets from
set channel [open $out w]
foreach clock {clk qclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set words [at_mean_arrival $clock]
    set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "none"}]
    set mean [expr {[dict size $means] ? 1e12 * [lindex [dict values $means] 0] : "none"}]
    puts $channel "# $clock reference $reference"
    puts $channel "# $clock mean $mean"
    puts $channel "# $clock registers [dict size $pins]"
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            set time [format %.3f [expr {1e12 * [lindex [dict values [dict get $rising $name]] 0]}]]
        } else {
            set time none
        }
        puts $channel "$clock\t[get_full_name $pin]\t$time"
    }
}
close $channel
puts "reference_arrivals: $out"
