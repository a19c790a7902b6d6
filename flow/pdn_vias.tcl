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
#
# A moved stack's M3 to M4 via and the strap's M4 to M5 via then stand
# apart, and their M4 landings need not meet. In the pair 2 channel the
# rails begin 0.12 um short of the first VSS strap's east edge, the
# landings end 66 nm apart, and the 163 stacks there carried no current
# in the static drop analysis of pbuf_hs_eco4's first layout, whose VSS
# drop peaked at that channel's west end ("pbuf layout runs", Run 28).
# With PBUF_PDN_VIAS_JOIN set to 1, an M4 wire of the landings' height
# joins the two landings of each such stack. Without it the stacks are
# built as before, which keeps release 1.8's grid as it was signed off;
# the script reports how many stacks are left open at M4 either way.

source $::env(PBUF_ROOT)/flow/pdn_rows.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The box of a block via on one layer, relative to the via's origin
proc via_layer_box {via layer_name} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "pdn_vias: via [$via getName] has no $layer_name shape"
}

set join_m4 [expr {[info exists ::env(PBUF_PDN_VIAS_JOIN)] && $::env(PBUF_PDN_VIAS_JOIN) eq "1"}]
set m4_layer [[ord::get_db_tech] findLayer M4]

proc via_name {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL" || $via eq ""} { return "" }
    return [$via getName]
}

set added   0
set skipped 0
set joined  0
set open_m4 0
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
            # Do the two M4 landings meet?
            lassign [via_layer_box $via34 M4] ax0 ay0 ax1 ay1
            lassign [via_layer_box $via45 M4] bx0 by0 bx1 by1
            set ax0 [expr {$cx + $ax0}];  set ax1 [expr {$cx + $ax1}]
            set bx0 [expr {$x45 + $bx0}]; set bx1 [expr {$x45 + $bx1}]
            if {$ax0 <= $bx1 && $bx0 <= $ax1} continue
            if {!$join_m4} {
                incr open_m4
                continue
            }
            set jy0 [expr {$ry + max($ay0, $by0)}]
            set jy1 [expr {$ry + min($ay1, $by1)}]
            odb::dbSBox_create $swire $m4_layer [expr {min($ax0, $bx0)}] $jy0 [expr {max($ax1, $bx1)}] $jy1 STRIPE
            incr joined
        }
    }
}
puts "pdn_vias: $added M2 to M5 stacks added at bank halos, $skipped crossings left without one"
puts "pdn_vias: $joined stacks joined on M4 to the strap's via, $open_m4 left open at M4"
if {$skipped} {
    error "pdn_vias: $skipped crossings found no room for a stack"
}
