# ---------------------------------------------------------------
# worst_paths.tcl  Worst paths of one mode and corner
# ---------------------------------------------------------------
# PATHS_MODE, CORNERS (one), PATHS_DESIGN (a DEF), PATHS_SPEF and PATHS_OUT.
# The parasitics are those that sign-off extracted for the corner.

set mode   $::env(PATHS_MODE)
set scene  $::env(CORNERS)
set out    $::env(PATHS_OUT)

source $::env(SCRIPTS_DIR)/util.tcl

# Libraries of the corner, without the clock gates' condition
source $::env(PBUF_ROOT)/flow/mended_liberty.tcl
read_mended_liberty [list $scene] [file join [file dirname $out] liberty]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PATHS_DESIGN)

# The port budgets take their reference pins from the clock arrivals at
# the registers, so the parasitics are read ahead of the constraints.
read_spef $::env(PATHS_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PBUF_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
if {$scene eq "slow"} {
    set delay max
} else {
    set delay min
}
set fields {-fields {fanout slew} -digits 1}

# Interfaces by port prefix
set interfaces {
    link  {lrx_* ltx_*}
    axi   {m_axi_*}
    queue {qdesc_* qcpl_*}
}

# Each section is appended to the report file
file delete -force $out
proc section {out title} {
    set channel [open $out a]
    puts $channel "=== $title"
    close $channel
}

section $out "worst $mode $scene $delay"
report_checks -path_delay $delay -group_path_count 1 {*}$fields >> $out

# The other check at this corner, as sign-off lists both
set other [expr {$delay eq "max" ? "min" : "max"}]
section $out "worst $mode $scene $other"
report_checks -path_delay $other -group_path_count 1 {*}$fields >> $out

# Enables of the clock gates
section $out "gating $mode $scene $delay"
report_checks -path_delay $delay -to [get_pins *u_icg/ENA] {*}$fields >> $out

foreach {name patterns} $interfaces {
    section $out "inputs $name $mode $scene $delay"
    report_checks -path_delay $delay -from [get_ports $patterns -filter "direction == input"] {*}$fields >> $out
    section $out "outputs $name $mode $scene $delay"
    report_checks -path_delay $delay -to [get_ports $patterns -filter "direction == output"] {*}$fields >> $out
}
puts "worst_paths: $out"
