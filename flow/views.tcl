# ---------------------------------------------------------------
# views.tcl  Abstract and timing model for hand-off
# ---------------------------------------------------------------
# VIEW_KIND is lef or lib. A timing model is written with one
# corner loaded (CORNERS), since with several the fast view takes the
# slow corner's clock-to-output.

set kind  $::env(VIEW_KIND)
set views $::env(PBUF_BUILD)/views
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_BUILD)/final.odb

# Function mode against the built tree. The model's inputs are driven
# by the top that places it, so the constraints lose their driving
# cells, which would count the slow library's buffer into every arc.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc_text [read [set channel [open $::env(PBUF_SDC)]]]
close $channel
set undriven [open $views/pbuf_undriven.sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $undriven $line
    }
}
close $undriven

switch $kind {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/pbuf.lef.raw
    }
    lib {
        read_sdc $views/pbuf_undriven.sdc
        source $::env(LAYER_PARASITICS_FILE)
        set_propagated_clock [all_clocks]
        read_spef $::env(PBUF_BUILD)/final.spef
        set corner $::env(CORNERS)
        write_timing_model -scene $corner -library_name pbuf_$corner $views/pbuf_$corner.lib
    }
    default {
        error "views.tcl: unknown view $kind"
    }
}
