# ---------------------------------------------------------------
# views.tcl  Abstract and constraints for hand-off
# ---------------------------------------------------------------
# VIEW_KIND is lef or sdc. The timing models are written by
# timing_model.tcl.

set kind  $::env(VIEW_KIND)
set views $::env(PBUF_BUILD)/views
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_BUILD)/final.odb

# Function mode against the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

switch $kind {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/pbuf.lef
    }
    sdc {
        read_sdc $::env(PBUF_SDC)
        source $::env(LAYER_PARASITICS_FILE)
        set_propagated_clock [all_clocks]
        read_spef $::env(PBUF_BUILD)/final.spef
        write_sdc -no_timestamp $views/pbuf.sdc
    }
    default {
        error "views.tcl: unknown view $kind"
    }
}
