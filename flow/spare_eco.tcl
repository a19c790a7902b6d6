# ---------------------------------------------------------------
# spare_eco.tcl  Functional patch built from spare cells
# ---------------------------------------------------------------
# ECO_START names the spare base in the results folder and ECO_OUT the
# database that this stage writes. ECO_PATCH is the patch that
# scripts/eco_patch.py wrote for a base without spares. Each of its
# cells is taken by the nearest free spare of the same function, its
# flip-flop by a spare flip-flop, and no cell is added, moved, resized
# or removed: only wires change. ECO_SWAP lists base cells whose load
# passes to the nearest spare of a stronger kind (INSTANCE:FUNCTION),
# their own inputs then going to that spare's tie. ECO_MAP receives the
# mapping.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spare_eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "spare_eco: no net $name"
    }
    return $net
}

# Function and drive of a cell kind: NAND2xp5 is NAND2 at 0.5
proc kind_of {master_name} {
    if {![regexp {^(.*?)x(p?[0-9]+)(p[0-9]+)?f?_ASAP7} $master_name -> function whole fraction]} {
        error "spare_eco: no function in $master_name"
    }
    set drive [string map {p 0.} $whole]
    if {$fraction ne ""} {
        set drive [expr {$drive + double("0.[string range $fraction 1 end]")}]
    }
    return [list $function $drive]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_eco: no pin [$inst getName]/$pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

if {[llength $eco_remove] > 0} {
    error "spare_eco: the patch removes [llength $eco_remove] cells, which a metal-only change cannot"
}

# A lower top layer keeps the change's wires off the layers above it
if {[info exists ::env(ECO_TOP_LAYER)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
}
global_route -start_incremental

# ---------------------------------------------------------------
# Free spares by function
# ---------------------------------------------------------------
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_[0-9]+$} [$inst getName]]} continue
    lassign [kind_of [[$inst getMaster] getName]] function drive
    dict lappend free $function [list $inst $drive]
}

# The nearest free spare of a function, at least the drive asked for
# where one lies within 10 um more than the nearest of any drive
proc take_spare {function drive x y} {
    global free dbu
    if {![dict exists $free $function]} {
        error "spare_eco: no spare of function $function"
    }
    set best {}
    set best_cost {}
    foreach entry [dict get $free $function] {
        lassign $entry inst spare_drive
        lassign [centre $inst] sx sy
        set cost [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$spare_drive < $drive} {
            set cost [expr {$cost + 10 * $dbu}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "spare_eco: no free spare of function $function left"
    }
    set remaining {}
    foreach entry [dict get $free $function] {
        if {$entry ne $best} {
            lappend remaining $entry
        }
    }
    dict set free $function $remaining
    set inst [lindex $best 0]
    # spares are dont_touch until a change takes them
    $inst setDoNotTouch 0
    return $inst
}

# ---------------------------------------------------------------
# Patch cells onto spares, each beside the cells that it joins
# ---------------------------------------------------------------
set wanted [dict create]
foreach cell $eco_cells {
    dict set wanted [lindex $cell 0] [lindex $cell 1]
}
foreach flop $eco_flops {
    dict set wanted [string map {\\ ""} [lindex $flop 0]] [lindex $flop 1]
}
set spare_of [dict create]
set map_report {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach entry $eco_neighbours {
        lassign $entry name neighbours
        if {[dict exists $spare_of $name]} continue
        set xs {}
        set ys {}
        foreach other $neighbours {
            if {[dict exists $spare_of $other]} {
                set other_inst [dict get $spare_of $other]
            } elseif {[dict exists $wanted $other]} {
                continue
            } else {
                set other_inst [find_inst $other]
            }
            lassign [centre $other_inst] ox oy
            lappend xs $ox
            lappend ys $oy
        }
        if {[llength $xs] == 0 && $pass < 3} continue
        if {[llength $xs] == 0} {
            error "spare_eco: $name joins no placed cell"
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        lassign [kind_of [dict get $wanted $name]] function drive
        set spare [take_spare $function $drive $x $y]
        dict set spare_of $name $spare
        lassign [centre $spare] sx sy
        set reach 0
        foreach other_x $xs other_y $ys {
            set reach [expr {max($reach, abs($sx - $other_x) + abs($sy - $other_y))}]
        }
        lappend map_report [format "spare_eco cell %s %s -> %s %s, %.1f um from the middle of its cells, %.1f um to the farthest" \
            $name [dict get $wanted $name] [$spare getName] [[$spare getMaster] getName] \
            [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}] [expr {$reach / double($dbu)}]]
    }
}
dict for {name master_name} $wanted {
    if {![dict exists $spare_of $name]} {
        error "spare_eco: $name was given no spare"
    }
}

proc patch_inst {name} {
    global spare_of
    set name [string map {\\ ""} $name]
    if {[dict exists $spare_of $name]} {
        return [dict get $spare_of $name]
    }
    return [find_inst $name]
}

# ---------------------------------------------------------------
# Wires of the patch
# ---------------------------------------------------------------
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach connection $eco_connect {
    lassign $connection inst pin net
    connect_pin [patch_inst $inst] $pin [find_net $net]
}
foreach rewire $eco_rewire {
    lassign $rewire inst pin old net
    connect_pin [patch_inst $inst] $pin [find_net $net]
}

# A weak base cell hands its load to a stronger spare
if {[info exists ::env(ECO_SWAP)]} {
    foreach swap $::env(ECO_SWAP) {
        lassign [split $swap :] name function
        set weak [find_inst $name]
        lassign [centre $weak] x y
        set spare [take_spare $function 2 $x $y]
        set spare_tie [[$spare findITerm A] getNet]
        foreach pin {A Y} {
            set net [[$weak findITerm $pin] getNet]
            connect_pin $spare $pin $net
        }
        [$weak findITerm Y] disconnect
        connect_pin $weak A $spare_tie
        lassign [centre $spare] sx sy
        lappend map_report [format "spare_eco swap %s %s -> %s %s, %.1f um away" $name [[$weak getMaster] getName] \
            [$spare getName] [[$spare getMaster] getName] [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
    }
}

# ---------------------------------------------------------------
# The spare flip-flop: clock leaf, scan enable and shortest chain
# ---------------------------------------------------------------
source $::env(PBUF_ROOT)/flow/scan_links.tcl
set chain_of [scan_chain_of $block]
set chain_length [dict create]
dict for {name chain} $chain_of {
    dict incr chain_length $chain
}
foreach flop $eco_flops {
    lassign $flop name master_name siblings
    set inst [patch_inst $name]
    lassign [centre $inst] x y
    set floor {}
    foreach sibling $siblings {
        set sibling_name [[find_inst $sibling] getName]
        if {![dict exists $chain_of $sibling_name]} continue
        set length [dict get $chain_length [dict get $chain_of $sibling_name]]
        if {$floor eq "" || $length < $floor} {
            set floor $length
        }
    }
    # Clock and scan enable from the nearest flip-flop of its clock, the
    # scan input from the nearest one in a shortest chain
    set nearest {}
    set nearest_distance {}
    set best {}
    set best_distance {}
    foreach sibling $siblings {
        set sibling_inst [find_inst $sibling]
        if {![dict exists $chain_of [$sibling_inst getName]]} continue
        lassign [centre $sibling_inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $sibling_inst
            set nearest_distance $distance
        }
        if {[dict get $chain_length [dict get $chain_of [$sibling_inst getName]]] > $floor} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare_eco: no chain for $name"
    }
    foreach pin {CLK SE} {
        connect_pin $inst $pin [[$nearest findITerm $pin] getNet]
    }
    set next_si [$best findITerm SI]
    set chain_net [$next_si getNet]
    connect_pin $inst SI $chain_net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
    }
    connect_pin $best SI $output
    lappend map_report [format "spare_eco clock %s from %s, %.1f um away" [[[$inst findITerm CLK] getNet] getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    lappend map_report [format "spare_eco scan %s ahead of %s in chain %s of %d, %.1f um away" \
        [$inst getName] [$best getName] [dict get $chain_of [$best getName]] $floor [expr {$best_distance / double($dbu)}]]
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
check_placement

set report [open $::env(ECO_MAP) w]
puts $report "spare_eco spares_used [dict size $spare_of] nets_touched [dict size $touched] wires_destroyed $destroyed"
foreach line $map_report {
    puts $report $line
}
set used {}
dict for {name spare} $spare_of {
    lappend used [$spare getName]
}
puts $report "spare_eco used [lsort $used]"
close $report

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
puts "spare_eco: done"
