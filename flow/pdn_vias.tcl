# ---------------------------------------------------------------
# pdn_vias.tcl  The row cuts of pdn_rows.tcl, then the M2 to M5 via
#               stacks that the grid leaves out beside a bank's halo
# ---------------------------------------------------------------
# Where an M5 strap overlaps the halo of a bank, the grid builder drops
# every M2 to M5 stack along the bank, since the stack's M4 landing
# spans the strap and so reaches into the halo. In two of the four pair
# channels the first VSS strap lies so, and the rails of the channel's
# west end drew their current over 5.4 um of M1 and M2 from the next
# VSS strap (the static drop's peak of pbuf_hs_eco3's first layout, at
# its pair 0 channel). Each such crossing gets the strap's own stack:
# the M4 to M5 via as the strap has it elsewhere, and the M2 to M4 vias
# moved east or west, where needed, to land inside the rail.

source $::env(PBUF_ROOT)/flow/pdn_rows.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc via_name {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL" || $via eq ""} { return "" }
    return [$via getName]
}

set added   0
set skipped 0
foreach net_name {VDD VSS} {
    set straps {}
    set rails  {}
    array unset level
    array unset at
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set name [via_name $box]
                foreach cut {VIA23 VIA34 VIA45} {
                    if {[string match ${cut}_* $name]} {
                        lassign [$box getViaXY] x y
                        lappend at($cut,$y) [list $x [$box getBlockVia] [expr {[$box xMax] - [$box xMin]}]]
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5"} {
                lappend straps [list $swire [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$layer eq "M2"} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }

    foreach strap $straps {
        lassign $strap swire sx0 sx1 sy0 sy1
        # The strap's own stack, from a crossing that has all three vias
        set stack {}
        foreach key [array names at VIA45,*] {
            set y [lindex [split $key ,] 1]
            foreach v45 $at($key) {
                lassign $v45 x45 via45
                if {$x45 < $sx0 || $x45 > $sx1} continue
                set lower {}
                foreach cut {VIA23 VIA34} {
                    if {![info exists at($cut,$y)]} continue
                    foreach v $at($cut,$y) {
                        if {[lindex $v 0] >= $sx0 && [lindex $v 0] <= $sx1} { lappend lower $v; break }
                    }
                }
                if {[llength $lower] == 2} {
                    set stack [list $x45 $via45 {*}$lower]
                    break
                }
            }
            if {[llength $stack]} break
        }
        if {![llength $stack]} continue
        lassign $stack x45 via45 v23 v34
        set via23 [lindex $v23 1]
        set via34 [lindex $v34 1]
        set half23 [expr {[lindex $v23 2] / 2}]
        set half34 [expr {[lindex $v34 2] / 2}]

        foreach rail $rails {
            lassign $rail rx0 rx1 ry
            if {$ry < $sy0 || $ry > $sy1 || $rx1 <= $sx0 || $rx0 >= $sx1} continue
            set found 0
            if {[info exists at(VIA23,$ry)]} {
                foreach v $at(VIA23,$ry) {
                    if {[lindex $v 0] >= $sx0 && [lindex $v 0] <= $sx1} { set found 1; break }
                }
            }
            if {$found} continue
            # A rail that only touches the strap's edge is no crossing
            set ox0 [expr {max($sx0, $rx0)}]
            set ox1 [expr {min($sx1, $rx1)}]
            if {$ox1 - $ox0 < 2 * $half23} continue
            set cx [lindex $v23 0]
            if {$cx - $half23 < $rx0} { set cx [expr {$rx0 + $half23}] }
            if {$cx + $half23 > $rx1} { set cx [expr {$rx1 - $half23}] }
            if {$cx - $half34 < $sx0 || $cx + $half34 > $sx1} {
                incr skipped
                continue
            }
            odb::dbSBox_create $swire $via23 $cx $ry STRIPE
            odb::dbSBox_create $swire $via34 $cx $ry STRIPE
            odb::dbSBox_create $swire $via45 $x45 $ry STRIPE
            incr added
        }
    }
}
puts "pdn_vias: $added M2 to M5 stacks added at bank halos, $skipped crossings left without one"
if {$skipped} {
    error "pdn_vias: $skipped crossings found no room for a stack"
}
