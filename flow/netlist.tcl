# ---------------------------------------------------------------
# netlist.tcl  Netlists of the final layout for hand-off
# ---------------------------------------------------------------

set views $::env(PBUF_BUILD)/views
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_BUILD)/final.odb

# Every instance with its supply pins, and the logic alone
write_verilog -include_pwr_gnd $views/pbuf.v.raw
write_verilog -remove_cells [find_physical_only_masters] $views/pbuf_sim.v.raw
