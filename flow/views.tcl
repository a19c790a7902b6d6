# ---------------------------------------------------------------
# views.tcl  Abstract of the block for hand-off
# ---------------------------------------------------------------
# VIEW_KIND is lef. The timing models are written by timing_model.tcl,
# and scripts/abstract_lef.py trims the raw abstract.

set kind  $::env(VIEW_KIND)
set views $::env(PBUF_BUILD)/views
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_BUILD)/final.odb

switch $kind {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/pbuf.lef.raw
    }
    default {
        error "views.tcl: unknown view $kind"
    }
}
