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

# ---------------------------------------------------------------
# Top M6 set over the table pair
# ---------------------------------------------------------------
# The set nearest the core's top edge feeds the rows above the last
# full-width strap, where the table channel held the drop's peak. It is
# kept only over the table pair and 5 um beyond, since across the whole
# width it took the north edge's M6 tracks and moved the placement.
set margin [expr {5 * $dbu}]
set keep_lx [[$block getCoreArea] xMax]
set keep_ux [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set keep_lx [expr {min($keep_lx, [[$inst getBBox] xMin] - $margin)}]
        set keep_ux [expr {max($keep_ux, [[$inst getBBox] xMax] + $margin)}]
    }
}
set top_from [expr {[[$block getCoreArea] yMax] - round(5.4 * $dbu)}]

proc touches_m6 {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    if {$via eq "NULL"} {
        return 0
    }
    return [expr {[[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6"}]
}

set trimmed 0
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    set bands {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box yMin] < $top_from} continue
            lappend bands [list [$box yMin] [$box yMax]]
            set ly [$box yMin]
            set uy [$box yMax]
            set shape [$box getWireShapeType]
            set lx [expr {max([$box xMin], $keep_lx)}]
            set ux [expr {min([$box xMax], $keep_ux)}]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $m6 $lx $ly $ux $uy $shape
            incr trimmed
        }
    }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![touches_m6 $box]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $keep_lx && $x <= $keep_ux} continue
            foreach band $bands {
                if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "pdn_rows: $trimmed top M6 straps kept over the table pair, [expr {$keep_lx / double($dbu)}] to [expr {$keep_ux / double($dbu)}] um"
