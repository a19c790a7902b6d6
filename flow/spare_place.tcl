# ---------------------------------------------------------------
# spare_place.tcl  Spare cells and their ties on a routed database
# ---------------------------------------------------------------
# ECO_START names the routed database and ECO_OUT the one that this
# stage writes, both in the results folder. SPARE_PLAN is the plan that
# scripts/spare_plan.py wrote, SPARE_INPUTS_PER_TIE the most inputs on
# one tie cell, SPARE_WINDOW_UM the side of the square around a
# cluster's place in which fill gives way. Every cell of the start
# database keeps its place; only fill that a spare or tie covers is
# taken out, and the gaps that this leaves are filled again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $::env(SPARE_PLAN)
set per_tie $::env(SPARE_INPUTS_PER_TIE)
set half [expr {round($::env(SPARE_WINDOW_UM) * $dbu / 2.0)}]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "spare_place: no cell $::env(SPARE_TIE_CELL)"
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

global_route -start_incremental

# ---------------------------------------------------------------
# Fill inside each cluster's window gives way
# ---------------------------------------------------------------
set windows {}
foreach cluster $spare_clusters {
    lassign $cluster name kind x y masters
    lappend windows [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
set taken_fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    foreach window $windows {
        if {[overlaps $box {*}$window]} {
            lassign [$inst getLocation] fx fy
            lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] $fx $fy [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
            break
        }
    }
}

# ---------------------------------------------------------------
# Spares and ties
# ---------------------------------------------------------------
set original_status [dict create]
foreach inst [$block getInsts] {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

set new_cells {}
set spare_count 0
set tie_count 0
set input_count 0
foreach cluster $spare_clusters {
    lassign $cluster name kind x y masters
    set inputs {}
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_place: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $index]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        incr spare_count
        incr index
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    # Each tie serves at most per_tie inputs of its own cluster
    set ties [expr {([llength $inputs] + $per_tie - 1) / $per_tie}]
    for {set t 0} {$t < $ties} {incr t} {
        set tie [odb::dbInst_create $block $tie_master [format "%s_tie%d" $name $t]]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend new_cells $tie
        incr tie_count
        set net [odb::dbNet_create $block [format "%s_tielo%d" $name $t]]
        foreach iterm [$tie getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs [expr {$t * $per_tie}] [expr {($t + 1) * $per_tie - 1}]] {
            $iterm connect $net
            incr input_count
        }
    }
}

# Legalization of the new cells alone, into the windows' free sites
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_status $name]} {
        $inst setPlacementStatus [dict get $original_status $name]
    }
}

# ---------------------------------------------------------------
# Fill that no new cell covers goes back as it was; gaps are filled anew
# ---------------------------------------------------------------
set boxes {}
set moved_most 0
foreach inst $new_cells {
    lappend boxes [$inst getBBox]
}
set restored 0
set removed {}
foreach fill $taken_fill {
    lassign $fill name master_name fx fy orient status
    set master [$db findMaster $master_name]
    set fw [$master getWidth]
    set fh [$master getHeight]
    set covered 0
    foreach box $boxes {
        if {[overlaps $box $fx $fy [expr {$fx + $fw}] [expr {$fy + $fh}]]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus $status
    incr restored
}
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
set new_fill 0
foreach inst [$block getInsts] {
    if {[string match SPARE_FILL_* [$inst getName]]} {
        incr new_fill
    }
}
global_connect
check_placement

# Spares and ties stay as placed and wired
set names {}
foreach inst $new_cells {
    lappend names [$inst getName]
}
set_dont_touch [get_cells $names]

global_route -end_incremental

# Distance of each new cell from its cluster's place
set places [dict create]
foreach cluster $spare_clusters {
    dict set places [lindex $cluster 0] [lrange $cluster 2 3]
}
foreach inst $new_cells {
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster_name
    lassign [dict get $places $cluster_name] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $moved_most} {
        set moved_most $distance
    }
}

set report [open $::env(ECO_REPORT) w]
puts $report "spare_place clusters [llength $spare_clusters] spares $spare_count ties $tie_count inputs_tied $input_count"
puts $report [format "spare_place farthest_from_cluster %.2f um" [expr {$moved_most / double($dbu)}]]
puts $report "spare_place fill_taken [llength $taken_fill] restored $restored removed [llength $removed] new_fill $new_fill"
foreach name [lsort $removed] {
    puts $report "spare_place removed_fill $name"
}
close $report

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
puts "spare_place: done"
