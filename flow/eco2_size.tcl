# ---------------------------------------------------------------
# eco2_size.tcl  Setup repair confined to the patch's cone
# ---------------------------------------------------------------
# Reads ECO_START and writes ECO_OUT in the results folder. The cone is
# the patch's new cells and the cells whose inputs it rewired. Every
# other cell is dont_touch, so the repair sizes and buffers only there,
# and only new and resized cells are legalized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]

# Cone of the patch
set cone [dict create]
foreach cell $eco_cells {
    dict set cone [lindex $cell 0] 1
}
foreach flop $eco_flops {
    dict set cone [string map {[ \\[ ] \\]} [lindex $flop 0]] 1
}
foreach rewire $eco_rewire {
    dict set cone [lindex $rewire 0] 1
}

set before [dict create]
set open_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cone $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set open_nets [[$iterm getNet] getName] 1
            }
        }
    } else {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}

# Repair on the global route's wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning

# Legalization of new and resized cells alone
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {[dict exists $before $name] && [$inst isPlaced]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] ne "NONE"} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement

# Wires of the nets of every changed cell
set touched [dict create]
set resized {}
set moved {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location orient
        set same_master [expr {$master eq [[$inst getMaster] getName]}]
        set same_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
        if {$same_master && $same_place} continue
        if {!$same_master} {
            lappend resized "$name $master [[$inst getMaster] getName]"
        }
        if {!$same_place} {
            lappend moved $name
        }
    } else {
        lappend added "$name [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

set report [open $::env(ECO_REPORT) w]
puts $report "eco_size added [llength $added] resized [llength $resized] moved [llength $moved] nets [dict size $touched]"
foreach line $added {
    puts $report "eco_size added $line"
}
foreach line $resized {
    puts $report "eco_size resized $line"
}
foreach name $moved {
    puts $report "eco_size moved $name"
}
close $report

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
puts "eco_size: done"
