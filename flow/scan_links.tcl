# ---------------------------------------------------------------
# scan_links.tcl  Next stage of a scan chain from a net
# ---------------------------------------------------------------

# The scan input or scan output that a net reaches through buffers, delay
# cells and inverters, searched breadth first. Timing repair shares the
# inverters of a flop's output with the chain, so a link can pass an
# inverter pair; the count of inverters comes back with the stage.
proc next_stage {start} {
    set queue [list [list $start 0]]
    set seen [dict create]
    set stages {}
    while {[llength $queue] > 0 && [dict size $seen] < 256} {
        lassign [lindex $queue 0] net inverters
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend stages [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend stages [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
                set count [expr {$inverters + [string match *INV $kind]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $count]
                    }
                }
            }
        }
    }
    if {[llength $stages] != 1} {
        return [list none [llength $stages] 0]
    }
    return [lindex $stages 0]
}

# Chain of every scan flop, by tracing each chain from its scan input
proc scan_chain_of {block} {
    set chains [dict create]
    for {set chain 0} {[$block findNet "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [$block findNet "scan_in\[$chain\]"]
        while {1} {
            lassign [next_stage $net] kind object
            if {$kind ne "flop"} break
            dict set chains [$object getName] $chain
            set net [[$object findITerm QN] getNet]
        }
    }
    return $chains
}
