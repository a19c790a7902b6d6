# ---------------------------------------------------------------
# sdc.tcl  Constraints of one mode for hand-off
# ---------------------------------------------------------------

set views $::env(PBUF_BUILD)/views
set mode  $::env(VIEW_MODE)

source $::env(SCRIPTS_DIR)/util.tcl

# VIEW_LIBERTY is kit or mended, the latter without the clock gates'
# shift-mode condition
set liberty kit
if {[info exists ::env(VIEW_LIBERTY)] && $::env(VIEW_LIBERTY) ne ""} {
    set liberty $::env(VIEW_LIBERTY)
}
if {$liberty eq "kit"} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
} elseif {$liberty eq "mended"} {
    source $::env(PBUF_ROOT)/flow/mended_liberty.tcl
    read_mended_liberty $::env(CORNERS) $::env(PBUF_BUILD)/liberty
} else {
    error "sdc.tcl: VIEW_LIBERTY is kit or mended, not $liberty"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PBUF_BUILD)/final.def
read_spef $views/pbuf.spef

# The port budgets take their reference pins from the clock arrivals
# at the registers. These move with the mode's case analysis, so each
# mode has a session of its own, with the hand-off parasitics read first.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(PBUF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/pbuf_$mode.sdc.raw
