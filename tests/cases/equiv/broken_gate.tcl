# ---------------------------------------------------------------
# broken_gate.tcl  One gate of the awvalid logic made its complement
# ---------------------------------------------------------------
# Sourced by the netlist writer of the equivalence check, on a copy of
# the placed design. The check has to find the difference.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Each function and the one that gives its complement on the same pins
set complements {
    NAND  AND     AND  NAND
    NOR   OR      OR   NOR
    XNOR  XOR     XOR  XNOR
    AOI   AO      AO   AOI
    OAI   OA      OA   OAI
    INV   BUF     BUF  INV
}

proc complement_of {master} {
    global complements
    if {![regexp {^([A-Z]+?)(\d*)x\w*_(ASAP7_75t_\w+)$} [$master getName] -> function inputs vt]} {
        return {}
    }
    if {![dict exists $complements $function]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set wanted "[dict get $complements $function]${inputs}x*_$vt"
    set best {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {![string match $wanted [$other getName]]} continue
            if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
            if {$best eq "" || [$other getWidth] < [$best getWidth]} {
                set best $other
            }
        }
    }
    return $best
}

# Register behind the port
proc register_behind {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set driver [driver_of [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$driver eq "" || [lsearch -exact $seen $driver] >= 0} continue
        lappend seen $driver
        set inst [$driver getInst]
        if {[$inst findITerm D] ne "NULL"} {
            return $inst
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return {}
}

set register [register_behind [$block findNet m_axi_awvalid]]
if {$register eq ""} {
    error "broken_gate.tcl: no register found behind m_axi_awvalid"
}

# First gate with a complement, breadth first from the data pin
set queue [list [[$register findITerm D] getNet]]
set seen {}
set broken {}
while {$broken eq "" && [llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver eq "" || [lsearch -exact $seen $driver] >= 0} continue
    lappend seen $driver
    set gate [$driver getInst]
    set other [complement_of [$gate getMaster]]
    if {$other ne ""} {
        set broken $gate
        break
    }
    foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
        }
    }
}
if {$broken eq ""} {
    error "broken_gate.tcl: no gate with a complement before m_axi_awvalid"
}

set before [[$broken getMaster] getName]
if {![$broken swapMaster $other]} {
    error "broken_gate.tcl: $before of [$broken getName] could not be swapped"
}
puts "broken_gate: [$broken getName] $before -> [$other getName]"
