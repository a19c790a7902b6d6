# ---------------------------------------------------------------
# scan_trace.tcl  Chain table traced through the final netlist
# ---------------------------------------------------------------
# SCAN_DESIGN names the database in the results folder and SCAN_TABLE
# the table to write, in the format of scan_stitch.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAN_DESIGN).odb $::env(SCAN_DESIGN).sdc
set block [ord::get_db_block]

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

set table [open $::env(SCAN_TABLE) w]
set chain 0
while {1} {
    set start [$block findNet "scan_in\[$chain\]"]
    if {$start eq "NULL"} break
    set count 0
    set first {}
    set last {}
    set net $start
    set inverters 0
    while {1} {
        lassign [next_stage $net] kind object link_inverters
        incr inverters $link_inverters
        if {$kind ne "flop"} break
        incr count
        if {$first eq ""} {
            set first [$object getName]
        }
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
    }
    if {$kind ne "port" || $object ne "scan_out\[$chain\]"} {
        close $table
        error "scan_trace: chain $chain ends at $kind $object after $count flops, the last [expr {$last eq "" ? "none" : $last}]"
    }
    if {$inverters % 2} {
        close $table
        error "scan_trace: chain $chain passes an odd number of inverters ($inverters)"
    }
    set domain [expr {$chain < 15 ? "clk" : "qclk"}]
    puts $table [format "chain %2d  %-4s  %5d flops  first %s  last %s" $chain $domain $count $first $last]
    incr chain
}
close $table
puts "scan_trace: $chain chains"
