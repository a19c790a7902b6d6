# ---------------------------------------------------------------
# check_layout.tcl  Legal macros, legal cells, connected supplies
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set failed 0

proc fail {text} {
    puts "check_layout FAIL $text"
    uplevel #0 {set failed 1}
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {$orient ni $allowed} {
        fail "$name has orientation $orient, allowed $allowed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "check_layout macros [llength $macros]"

# ---------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------
if {[catch {check_placement -verbose -report_file_name $::env(PBUF_BUILD)/check_placement.txt} message]} {
    fail "check_placement: $message"
}

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
# The block takes its supply from bumps, not from pins, so the nets
# have no terminals of their own.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $::env(PBUF_BUILD)/check_grid_$net_name.txt} message]} {
        fail "check_power_grid $net_name: $message"
    }
}
puts "check_layout supply pins off their nets $open_pins"

if {$failed} {
    exit 1
}
puts "check_layout PASS"
