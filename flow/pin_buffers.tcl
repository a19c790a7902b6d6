# ---------------------------------------------------------------
# pin_buffers.tcl  Buffers beside the pins of long input wires
# ---------------------------------------------------------------
# On the routed database. An input whose nearest load lies further than
# PIN_BUFFER_UM from its pin gets a PIN_BUFFER_CELL beside the pin, which
# then drives the long wire. A block model puts the capacitance of an
# unbuffered port wire at its pin, where a driver outside the block sees
# it without the wire's resistance; behind a buffer the pin carries one
# input and a short stub, and the long wire is timed inside the block.
#
# PIN_BUFFER_START names the routed database in the results folder. The
# stage writes 5_route.odb there, which the flow's final stage takes up,
# and its list of buffers to PIN_BUFFER_REPORT. Only the nets of the
# buffered inputs lose their wires and are routed again; every other
# cell stays where it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PIN_BUFFER_START).odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {$::env(PIN_BUFFER_UM) * $dbu}]
set master [[ord::get_db] findMaster $::env(PIN_BUFFER_CELL)]
if {$master eq "NULL"} {
    error "pin_buffers: no cell $::env(PIN_BUFFER_CELL)"
}
foreach pin {A Y} {
    if {[$master findMTerm $pin] eq "NULL"} {
        error "pin_buffers: $::env(PIN_BUFFER_CELL) has no pin $pin"
    }
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------
# Inputs to buffer
# ---------------------------------------------------------------
# Clock inputs are left to the clock tree.
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

set chosen {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[dict exists $clock_ports [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    if {[llength [$net getBTerms]] != 1} {
        error "pin_buffers: net [$net getName] joins [llength [$net getBTerms]] ports"
    }
    lassign [centre [$bterm getBBox]] px py
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [centre [[$iterm getInst] getBBox]] x y
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $limit} {
        lappend chosen [list $bterm $nearest]
    }
}
puts "pin_buffers: [llength $chosen] inputs with their nearest load over $::env(PIN_BUFFER_UM) um"

# ---------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------
remove_fillers
set original_status [dict create]
foreach inst [$block getInsts] {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

set core [$block getCoreArea]
set width  [$master getWidth]
set height [$master getHeight]
set buffers {}
set index 0
foreach entry $chosen {
    lassign $entry bterm nearest
    set net [$bterm getNet]
    set name pin_buffer_$index
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        error "pin_buffers: $name is taken"
    }
    set inst [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $load_net
    # The core point nearest the pin; the legalizer finds the site
    lassign [centre [$bterm getBBox]] px py
    set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend buffers [list $inst $bterm $nearest]
    incr index
}

# Legalization of the buffers alone
foreach inst [$block getInsts] {
    if {[string match pin_buffer_* [$inst getName]]} continue
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_status $name]} {
        $inst setPlacementStatus [dict get $original_status $name]
    }
}
global_connect
check_placement
global_route -end_incremental

# ---------------------------------------------------------------
# Detailed route of the new nets, antennas, fill
# ---------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/pin_buffers_drc.rpt \
    -verbose 1
set antenna_nets [check_antennas]
puts "pin_buffers: antenna violations after the route: $antenna_nets"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------
# Report: each buffer, its pin and the distance to its pin
# ---------------------------------------------------------------
set report [open $::env(PIN_BUFFER_REPORT) w]
puts $report "# pin_buffers: inputs whose nearest load lay over $::env(PIN_BUFFER_UM) um from the pin, each with a $::env(PIN_BUFFER_CELL)"
puts $report "# generated by flow/pin_buffers.tcl"
puts $report [join {port buffer nearest_load_um buffer_from_pin_um x_um y_um} \t]
set farthest 0
foreach entry $buffers {
    lassign $entry inst bterm nearest
    lassign [centre [$bterm getBBox]] px py
    lassign [centre [$inst getBBox]] bx by
    set from_pin [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
    set farthest [expr {max($farthest, $from_pin)}]
    puts $report [join [list [$bterm getName] [$inst getName] [format %.1f [expr {$nearest / double($dbu)}]] \
        [format %.1f $from_pin] [format %.3f [expr {$bx / double($dbu)}]] [format %.3f [expr {$by / double($dbu)}]]] \t]
}
puts $report "pin_buffers inputs [llength $buffers] farthest_from_pin_um [format %.1f $farthest] antenna_nets $antenna_nets"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
puts "pin_buffers: done"
