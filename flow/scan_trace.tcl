# ---------------------------------------------------------------
# scan_trace.tcl  Chain table traced through the final netlist
# ---------------------------------------------------------------
# SCAN_DESIGN names the database in the results folder and SCAN_TABLE
# the table to write, in the format of scan_stitch.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAN_DESIGN).odb $::env(SCAN_DESIGN).sdc
set block [ord::get_db_block]

source $::env(PBUF_ROOT)/flow/scan_links.tcl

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
