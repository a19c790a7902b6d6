# ---------------------------------------------------------------
# clock_join.tcl  SRAM clocks onto the tree, budgets, repair
# ---------------------------------------------------------------

set block [ord::get_db_block]
estimate_parasitics -placement

proc arrival_of {inst_name pin_name} {
    get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise
}

# Clock buffers and sinks below a net. Sinks are taken through clock
# gates too, for the mean arrival; buffers only up to the first gate,
# since a macro must stay on its own, ungated clock.
proc tree_below {net} {
    set buffers {}
    set sinks {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current gated
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output 1]
                }
            } elseif {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    if {!$gated} {
                        lappend buffers $inst
                    }
                    lappend pending [list $output $gated]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    list $buffers $sinks
}

# ---------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------
# Each macro joins the net of the nearest tree buffer whose output
# leads the mean register arrival by 20 to 40 ps, so that the macro is
# clocked slightly early. That helps its read path and its 50 ps input
# hold, and stays inside the skew target.
set early_lo 20.0
set early_hi 40.0

# A level may aim its macros at a window of its own (PBUF_JOIN_EARLY_PS,
# two numbers), where the routed tree left them further ahead of the
# registers than the skew target allows.
if {[info exists ::env(PBUF_JOIN_EARLY_PS)] && $::env(PBUF_JOIN_EARLY_PS) ne ""} {
    lassign $::env(PBUF_JOIN_EARLY_PS) early_lo early_hi
}
set report [open $::env(PBUF_BUILD)/clock_join.txt w]

# A level may give each macro clock pin a buffer of its own
# (PBUF_JOIN_BUFFER), placed beside the tree buffer that it joins, so that
# the macro's pin and wire load that buffer and not the tree buffer's
# other sinks. The candidates are then aimed about 20 ps earlier.
set join_master {}
set join_delay 0.0
set tried 5
if {[info exists ::env(PBUF_JOIN_BUFFER)] && $::env(PBUF_JOIN_BUFFER) ne ""} {
    set join_master [[ord::get_db] findMaster $::env(PBUF_JOIN_BUFFER)]
    if {$join_master eq "NULL"} {
        error "clock_join.tcl: no cell $::env(PBUF_JOIN_BUFFER)"
    }
    set join_delay 20.0
    set tried 11
}
set join_index 0
foreach entry $::pbuf_macro_clocks {
    lassign $entry inst_name pin_name root_name
    lassign [tree_below [$block findNet $root_name]] buffers sinks
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [arrival_of [[$sink getInst] getName] CLK]}]
    }
    set mean [expr {$total / [llength $sinks]}]

    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # Candidates rank by the lead of their output, aimed near the
    # window's top since the macro's load and wire take some of it back,
    # and by distance at 1 ps for 5 um. The first whose measured lead
    # falls in the window is kept, else the nearest miss.
    set ranked {}
    foreach buffer $buffers {
        if {[string match clk_trunk_* [$buffer getName]]} continue
        set lead [expr {$mean - [arrival_of [$buffer getName] Y]}]
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
        set aim [expr {$early_hi - 5.0 + $join_delay + 0.05 * $distance}]
        lappend ranked [list [expr {abs($lead - $aim) + 0.2 * $distance}] $buffer]
    }
    if {![llength $ranked]} {
        error "clock_join.tcl: no tree buffer under $root_name for $inst_name/$pin_name"
    }
    set join {}
    if {$join_master ne ""} {
        set join [odb::dbInst_create $block $join_master "clk_join_buffer_$join_index"]
        set join_net [odb::dbNet_create $block "clk_join_net_$join_index"]
        $join_net setSigType CLOCK
        [$join findITerm Y] connect $join_net
        $iterm connect $join_net
        incr join_index
    }
    set best {}
    set best_miss 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $tried] {
        set buffer [lindex $entry 1]
        if {$join ne ""} {
            $join setLocation {*}[$buffer getLocation]
            $join setPlacementStatus PLACED
            [$join findITerm A] connect [[$buffer findITerm Y] getNet]
        } else {
            $iterm connect [[$buffer findITerm Y] getNet]
        }
        estimate_parasitics -placement
        set lead [expr {$mean - [arrival_of $inst_name $pin_name]}]
        set miss [expr {$lead < $early_lo ? $early_lo - $lead : ($lead > $early_hi ? $lead - $early_hi : 0.0)}]
        if {$join ne ""} {
            [$join findITerm A] disconnect
        } else {
            $iterm disconnect
        }
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $buffer
        }
        if {$miss == 0.0} break
    }
    if {$join ne ""} {
        $join setLocation {*}[$best getLocation]
        [$join findITerm A] connect [[$best findITerm Y] getNet]
    } else {
        $iterm connect [[$best findITerm Y] getNet]
    }
    set ::pbuf_joined($inst_name/$pin_name) [list $best $mean]
}

estimate_parasitics -placement
foreach key [lsort [array names ::pbuf_joined]] {
    lassign $::pbuf_joined($key) buffer mean
    lassign [split $key /] inst_name pin_name
    puts $report [format "%-40s %-5s on %-28s %7.1f ps, registers %7.1f ps, early by %5.1f ps" \
        $inst_name $pin_name [$buffer getName] [arrival_of $inst_name $pin_name] $mean \
        [expr {$mean - [arrival_of $inst_name $pin_name]}]]
}
close $report

# ---------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------
set ::clock_tree_built 1
source $::env(PBUF_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# A level that sets PBUF_TREE_FIRM holds the tree's buffers where the
# builder put them while the repair's buffers and the join buffers above
# are legalized, so that the legalizer cannot stretch the tree's nets.
if {[info exists ::env(PBUF_TREE_FIRM)] && $::env(PBUF_TREE_FIRM) eq "1"} {
    set firm 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        incr firm
    }
    puts "clock_join: $firm tree buffers held in place"
}
repair_timing_helper
detailed_placement
check_placement -verbose
