# ---------------------------------------------------------------
# equiv_netlist.tcl  Placed design written out for eqcheck
# ---------------------------------------------------------------
# Run by laypnr from equiv.mk on EQUIV_DB, writing EQUIV_NETLIST. The
# database itself is never written back.

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Scan outputs
# The stitched chains drive scan_out, which the RTL ties off. The port
# leaves this copy as it leaves the reference.
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr ports
    }
}
if {$ports != 16} {
    error "equiv_netlist.tcl: $ports scan_out bits, 16 expected"
}

# Cells without logic
# Well taps have no signal output. They go here, so that eqcheck runs
# with no_guess and drops nothing on its own.
set physical [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$outputs == 0} {
        dict incr physical [$master getName]
        odb::dbInst_destroy $inst
    }
}
dict for {name count} $physical {
    puts "equiv_netlist: $count $name left out"
}

# Deliberate fault
if {[info exists ::env(EQUIV_FAULT)] && $::env(EQUIV_FAULT) ne ""} {
    source $::env(EQUIV_FAULT)
}

write_verilog $::env(EQUIV_NETLIST)
puts "equiv_netlist: [llength [$block getInsts]] instances in $::env(EQUIV_NETLIST)"
