# ---------------------------------------------------------------
# pdn_rows.tcl  Cut the M6 landing rows at the pairs' backs
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6    [[[ord::get_db] getTech] findLayer M6]

# Gaps between the pairs' pinless backs, from west to east
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [$inst getBBox]
    }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set row_ly [[lindex $banks 0] yMin]
set row_uy [[lindex $banks 0] yMax]
set gaps {}
foreach index {1 3 5} {
    lappend gaps [list [[lindex $banks $index] xMax] [[lindex $banks [expr {$index + 1}]] xMin]]
}

# Each row is split around every gap; vias that stand in a gap go too.
set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y <= $row_ly || $y >= $row_uy} continue
                foreach gap $gaps {
                    if {$x > [lindex $gap 0] && $x < [lindex $gap 1]} {
                        odb::dbSBox_destroy $box
                        break
                    }
                }
                continue
            }
            if {[$box getTechLayer] ne $m6} continue
            if {[$box yMin] <= $row_ly || [$box yMax] >= $row_uy} continue
            set pieces [list [list [$box xMin] [$box xMax]]]
            foreach gap $gaps {
                set kept {}
                foreach piece $pieces {
                    lassign $piece lx ux
                    lassign $gap gap_lx gap_ux
                    if {$ux <= $gap_lx || $lx >= $gap_ux} {
                        lappend kept $piece
                        continue
                    }
                    if {$lx < $gap_lx} { lappend kept [list $lx $gap_lx] }
                    if {$ux > $gap_ux} { lappend kept [list $gap_ux $ux] }
                }
                set pieces $kept
            }
            if {[llength $pieces] == 1} continue
            set ly [$box yMin]
            set uy [$box yMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                odb::dbSBox_create $swire $m6 [lindex $piece 0] $ly [lindex $piece 1] $uy $shape
            }
            incr cut
        }
    }
}
puts "pdn_rows: $cut M6 rows cut at [llength $gaps] gaps between pairs"
