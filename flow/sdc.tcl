# ---------------------------------------------------------------
# sdc.tcl  Constraints of one mode for hand-off
# ---------------------------------------------------------------

set views $::env(PBUF_BUILD)/views
set mode  $::env(VIEW_MODE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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
