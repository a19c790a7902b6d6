# ---------------------------------------------------------------
# eco_place.tcl  Functional patch on the routed database
# ---------------------------------------------------------------
# ECO_START names the routed database and ECO_OUT the one that this
# stage writes, both in the results folder. ECO_PATCH is the patch that
# scripts/eco_patch.py wrote.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_place: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_place: no net $name"
    }
    return $net
}

proc connect_pin {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_place: no pin $inst_name/$pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

# Nets whose wires go, so that the router takes them again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

# ---------------------------------------------------------------
# Start
# ---------------------------------------------------------------
remove_fillers
set original_status [dict create]
foreach inst [$block getInsts] {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# ---------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_place: no cell $master_name"
    }
    odb::dbInst_create $block $master $name
}
# Bus brackets in a register's name are escaped, as in the names that
# the netlist reader gave the other registers; parasitics of unescaped
# names do not come back to their pins.
foreach flop $eco_flops {
    lassign $flop name master_name siblings
    odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]
}
foreach connection $eco_connect {
    lassign $connection inst pin net
    connect_pin $inst $pin $net
    touch [find_net $net]
}
foreach rewire $eco_rewire {
    lassign $rewire inst pin old net
    touch [find_net $old]
    connect_pin $inst $pin $net
    touch [find_net $net]
}

# Logic that drives nothing any more
set removed 0
foreach name $eco_remove {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}

# ---------------------------------------------------------------
# Placement beside the cells that each new cell joins
# ---------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach entry $eco_neighbours {
        lassign $entry name neighbours
        set xs {}
        set ys {}
        foreach other $neighbours {
            if {[dict exists $placed $other]} {
                lassign [centre [find_inst $other]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        set inst [find_inst $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $name 1
    }
}
foreach entry $eco_neighbours {
    if {![[find_inst [lindex $entry 0]] isPlaced]} {
        error "eco_place: [lindex $entry 0] joins no placed cell"
    }
}

# ---------------------------------------------------------------
# New flops: clock, scan enable and scan chain
# ---------------------------------------------------------------
# Each takes the clock net and scan enable net of the nearest flop of
# its clock, and enters the scan chain just ahead of that flop. No two
# take the same clock net, so that no leaf of the tree gains more than
# one load, and no two enter the same chain, so that the chains of a
# clock stay within one flop of each other.
source $::env(PBUF_ROOT)/flow/scan_links.tcl
set chain_of [scan_chain_of $block]
set chain_report {}

# With ECO_CHAIN_CHOICE=shortest a new flop joins only the shortest
# chains of its clock's siblings, so that the chains stay within one
# flop of each other.
set chain_length [dict create]
dict for {name chain} $chain_of {
    dict incr chain_length $chain
}
set shortest_only [expr {[info exists ::env(ECO_CHAIN_CHOICE)] && $::env(ECO_CHAIN_CHOICE) eq "shortest"}]
set used_clocks [dict create]
set used_chains [dict create]
foreach flop $eco_flops {
    lassign $flop name master_name siblings
    set inst [find_inst $name]
    lassign [centre $inst] x y
    set best {}
    set best_distance {}
    set floor {}
    if {$shortest_only} {
        foreach sibling $siblings {
            set sibling_name [[find_inst $sibling] getName]
            if {![dict exists $chain_of $sibling_name]} continue
            set length [dict get $chain_length [dict get $chain_of $sibling_name]]
            if {$floor eq "" || $length < $floor} {
                set floor $length
            }
        }
    }
    foreach sibling $siblings {
        set sibling_inst [find_inst $sibling]
        if {[dict exists $used_clocks [[[$sibling_inst findITerm CLK] getNet] getName]]} continue
        if {![dict exists $chain_of [$sibling_inst getName]]} continue
        if {[dict exists $used_chains [dict get $chain_of [$sibling_inst getName]]]} continue
        if {$floor ne "" && [dict get $chain_length [dict get $chain_of [$sibling_inst getName]]] > $floor} continue
        lassign [centre $sibling_inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_place: no free clock net for $name"
    }
    dict set used_clocks [[[[find_inst $best] findITerm CLK] getNet] getName] 1
    dict set used_chains [dict get $chain_of [[find_inst $best] getName]] 1
    set next [find_inst $best]
    foreach pin {CLK SE} {
        set net [[$next findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set next_si [$next findITerm SI]
    set chain_net [$next_si getNet]
    [$inst findITerm SI] connect $chain_net
    $next_si disconnect
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$inst findITerm QN] connect $output
    }
    $next_si connect $output
    touch $chain_net
    touch $output
    lappend chain_report [list $name $best [dict get $chain_of [[find_inst $best] getName]]]
}

# ---------------------------------------------------------------
# Legalization of the new cells alone
# ---------------------------------------------------------------
set new_cells [dict create]
foreach entry $eco_neighbours {
    dict set new_cells [[find_inst [lindex $entry 0]] getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# The new cells of one cone share their neighbours, so their centres
# coincide. A global placement of the new cells alone, from those
# centres, spreads them into the free sites near their nets.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_status $name]} {
        $inst setPlacementStatus [dict get $original_status $name]
    }
}
global_connect
check_placement

foreach name [dict keys $new_cells] {
    foreach iterm [[find_inst $name] getITerms] {
        touch [$iterm getNet]
    }
}

# ---------------------------------------------------------------
# Wires of the touched nets, and incremental global route
# ---------------------------------------------------------------
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental

set report [open $::env(ECO_REPORT) w]
puts $report "eco_place cells_created [llength $eco_cells]"
puts $report "eco_place flops_created [llength $eco_flops]"
puts $report "eco_place cells_removed $removed"
puts $report "eco_place nets_emptied $emptied"
puts $report "eco_place nets_touched [dict size $touched]"
puts $report "eco_place wires_destroyed $destroyed"
foreach entry $chain_report {
    puts $report "eco_place scan [lindex $entry 0] ahead of [lindex $entry 1] in chain [lindex $entry 2]"
}
close $report

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
puts "eco_place: done"
