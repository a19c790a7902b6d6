# ---------------------------------------------------------------
# keep_output_buffers.tcl  Output ports' buffers kept through the
# repair after the clock tree, then the clock tree
# ---------------------------------------------------------------
# Sourced before the clock tree where a level's flow settings name it.
# set_opt_config -keep_port_buffers (flow/load_hook.tcl) keeps each
# port's buffer from being taken out, but the repair after the clock tree
# may still rebuild a cone of logic that holds an output's buffer, and
# leave a logic gate driving the port (on pbuf_eco4, an AND2 on
# m_axi_wvalid), which sign-off's port-buffer check fails. Every buffer
# or inverter that drives an output port is therefore set dont_touch
# here; it keeps the size that placement's repair gave it.

set block [ord::get_db_block]
set kept 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set_dont_touch [get_cells [$driver getName]]
        incr kept
    } else {
        lappend unbuffered [$bterm getName]
    }
}
puts "keep_output_buffers: $kept output buffers kept, [llength $unbuffered] outputs driven by other cells[expr {[llength $unbuffered] ? ": [lrange $unbuffered 0 9]" : ""}]"

source $::env(PBUF_ROOT)/flow/clock_tree.tcl
