# ---------------------------------------------------------------
# spef.tcl  Parasitics of the final DEF for hand-off
# ---------------------------------------------------------------

set views $::env(PBUF_BUILD)/views
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PBUF_BUILD)/final.def

# The technology LEF gives the cut layers no resistance, and extraction
# takes a via's from its layer. The platform's values are in kohm.
set rc [read [set channel [open $::env(PLATFORM_DIR)/setRC.tcl]]]
close $channel
foreach {match layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
}

# One rule set serves the slow, typical and fast corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/pbuf.spef.raw
