# ---------------------------------------------------------------
# pins.tcl  Pin regions by interface
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Link streams west, host bus east
set_io_pin_constraint -pin_names [ports_like {lrx_* ltx_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {m_axi_*}]     -region right:*

# Queue engine north, over the two queue macros
set queue_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend queue_x [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
}
set queue_lo [expr {max(0.0, [tcl::mathfunc::min {*}$queue_x] - $::env(PBUF_QUEUE_PIN_SPAN_UM))}]
set queue_hi [expr {min($die_w, [tcl::mathfunc::max {*}$queue_x] + $::env(PBUF_QUEUE_PIN_SPAN_UM))}]
set_io_pin_constraint -pin_names [ports_like {qdesc_* qcpl_*}] \
    -region [format "top:%.3f-%.3f" $queue_lo $queue_hi]

# Clocks and resets at the south-west corner, scan along the south edge
set corner_um $::env(PBUF_CLOCK_CORNER_UM)
set_io_pin_constraint -pin_names {clk qclk rst_n qrst_n} -region [format "bottom:0-%.3f" $corner_um]
set_io_pin_constraint -pin_names [ports_like {scan_*}] \
    -region [format "bottom:%.3f-%.3f" [expr {2 * $corner_um}] [expr {$die_w - $corner_um}]]
