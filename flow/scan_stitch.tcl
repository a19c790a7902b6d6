# ---------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------
# A flop's clock is traced back through clock gates and buffers to
# the port that drives it.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

set domains [dict create clk {} qclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
    }
    set location [$inst getLocation]
    dict lappend domains $port [list $inst [expr {[lindex $location 0] / double($dbu)}] \
        [expr {[lindex $location 1] / double($dbu)}]]
}

# ---------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------
# The flops of a domain are cut into strips of equal count from west
# to east. Each chain climbs the west half of its strip and comes back
# down the east half, so that both of its ends lie near the south edge,
# where the scan pins are.
proc chains_of {flops count} {
    set by_x [lsort -real -index 1 $flops]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $by_x $first $last]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -real -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
    }
    return $chains
}

set clk_chains  [chains_of [dict get $domains clk]  15]
set qclk_chains [chains_of [dict get $domains qclk] 1]
set chains [concat $clk_chains $qclk_chains]

# ---------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------
# The scan outputs leave through their port buffers, which the RTL's
# tie-off drove until now.
proc output_net_of {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $output connect $net
    }
    return $net
}

set tie_nets {}
set report [open $::env(PBUF_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in_net [$block findNet "scan_in\[$chain\]"]
    if {$scan_in_net eq "NULL"} {
        error "scan_stitch.tcl: no net scan_in\[$chain\]"
    }

    set previous $scan_in_net
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net_of $inst]
    }

    set port_net [$block findNet "scan_out\[$chain\]"]
    set port_buffer {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "scan_stitch.tcl: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    set domain [expr {$chain < 15 ? "clk" : "qclk"}]
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    puts $report [format "chain %2d  %-4s  %5d flops  first %s  last %s" $chain $domain \
        [llength $flops] [$head getName] [$tail getName]]
}
close $report

# The tie-off and its net go once nothing reads them.
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

puts [format "scan_stitch: %d chains, %d flops on clk, %d on qclk" [llength $chains] \
    [llength [dict get $domains clk]] [llength [dict get $domains qclk]]]
