# ---------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan targets
# ---------------------------------------------------------------
# CHECK_DESIGN names an .odb or a .def.

set failed 0
proc fail {text} {
    puts "check_floorplan FAIL $text"
    uplevel #0 {set failed 1}
}
proc pass {text} {
    puts "check_floorplan ok   $text"
}
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
set utilization  46.0
set aspect       1.4
set die_area     {0 0 279.845 199.298}
set core_area    {2.052 2.160 277.830 197.100}
# A derivative level names its own frozen outline
if {[info exists ::env(PBUF_FROZEN_DIE)]} {
    set die_area  $::env(PBUF_FROZEN_DIE)
    set core_area $::env(PBUF_FROZEN_CORE)
}
set signal_top   M7
set pin_layers   {M2 M3 M4 M5 M6 M7}
set power_only   {M8 M9}
set sides {
    lrx_*    left
    ltx_*    left
    m_axi_*  right
    qdesc_*  top
    qcpl_*   top
    scan_*   bottom
    clk      bottom
    qclk     bottom
    rst_n    bottom
    qrst_n   bottom
}

# ---------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------
foreach {name frozen} [list DIE_AREA $die_area CORE_AREA $core_area] {
    if {![info exists ::env($name)] || [lmap value $::env($name) {format %.3f $value}] ne [lmap value $frozen {format %.3f $value}]} {
        fail "$name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not the frozen $frozen"
    }
}
if {$::env(MAX_ROUTING_LAYER) ne $signal_top} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $signal_top"
}
foreach layer [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)] {
    if {$layer ni $pin_layers} {
        fail "pin layer $layer lies outside $pin_layers"
    }
}
pass "settings: outline $::env(DIE_AREA), core $::env(CORE_AREA), signals up to $::env(MAX_ROUTING_LAYER), pins on $::env(IO_PLACER_H) $::env(IO_PLACER_V)"

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
# ---------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------
# With CHECK_STAGE=start the design is the floorplan before any cell
# was added, and only its utilization is checked.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "start"} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core  [$block getCoreArea]
    set start [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]

    # A level laid out anew on an outline that an earlier RTL freeze fixed
    # (PBUF_FROZEN_START, the starting utilization of that freeze) keeps
    # the outline, which the final check compares, and its RTL may have
    # grown since, so its own start is reported against the freeze's
    if {[info exists ::env(PBUF_FROZEN_START)] && $::env(PBUF_FROZEN_START) ne ""} {
        if {$start < $::env(PBUF_FROZEN_START) - 1.0} {
            fail [format "starting utilization %.1f%%, below the %.1f%% of the freeze that fixed the outline" $start $::env(PBUF_FROZEN_START)]
            exit 1
        }
        pass [format "starting utilization %.1f%%, on an outline fixed at %.1f%% (target %.1f%%) by an earlier freeze" \
            $start $::env(PBUF_FROZEN_START) $utilization]
        exit 0
    }
    if {abs($start - $utilization) > 1.0} {
        fail [format "starting utilization %.1f%%, target %.1f%%" $start $utilization]
        exit 1
    }
    pass [format "starting utilization %.1f%%" $start]
    exit 0
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect) > 0.03} {
    fail [format "die is %.3f times as wide as high, target %.1f" $ratio $aspect]
} else {
    pass [format "die %.3f x %.3f um, %.3f to 1" [um [$die dx]] [um [$die dy]] $ratio]
}
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
set frozen_die [lmap value $die_area {format %.3f $value}]
if {$outline ne $frozen_die} {
    fail "die $outline, not the frozen $frozen_die"
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
proc side_of {box die} {
    set gaps [list \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    set best {}
    foreach {side gap} $gaps {
        if {$best eq "" || $gap < $nearest} {
            set best $side
            set nearest $gap
        }
    }
    return $best
}

set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set expected {}
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr checked
            set layer [[$box getTechLayer] getName]
            set side  [side_of $box $die]
            if {$layer ni $pin_layers} {
                incr wrong
                fail "pin $name on $layer"
            } elseif {$expected ne "" && $side ne $expected} {
                incr wrong
                if {$wrong <= 10} {
                    fail "pin $name on the $side edge, not the $expected"
                }
            }
        }
    }
}
if {$checked == 0} {
    fail "no placed pins"
} elseif {$wrong == 0} {
    pass "$checked pin shapes on their edges and layers"
}

# Clocks and resets within the corner region of the south-west
foreach name {clk qclk rst_n qrst_n} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[um [expr {[$box xMax] - [$die xMin]}]] > $::env(PBUF_CLOCK_CORNER_UM)} {
                fail "pin $name stands [um [$box xMin]] um from the west edge"
            }
        }
    }
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
    fail "[llength $banks] bank macros, not 8"
} else {
    # Pairs by name, west to east by place
    set by_x [lsort -integer -index 1 [lmap inst $banks {list $inst [[$inst getBBox] xMin]}]]
    set order [lmap entry $by_x {lindex $entry 0}]
    set row_y [[[lindex $banks 0] getBBox] yMin]
    set channel $::env(PBUF_CHANNEL_UM)
    set halo    $::env(MACRO_ROWS_HALO_X)
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [lindex $order [expr {2 * $pair}]]
        set east [lindex $order [expr {2 * $pair + 1}]]
        set named [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]]
        if {$west ni $named || $east ni $named} {
            fail "pair $pair is not in place $pair from the west"
        }
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail "pair $pair stands [$west getOrient] [$east getOrient], not MY R0, so its pins do not face its channel"
        }
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {abs($gap - $channel) > 0.5} {
            fail [format "pair %d channel %.2f um, not %.2f" $pair $gap $channel]
        }
        if {$pair < 3} {
            set next [lindex $order [expr {2 * $pair + 2}]]
            set back [um [expr {[[$next getBBox] xMin] - [[$east getBBox] xMax]}]]
            if {$back > $halo + 0.5} {
                fail [format "pairs %d and %d stand %.2f um apart, more than the halo" $pair [expr {$pair + 1}] $back]
            }
        }
    }
    foreach inst $banks {
        if {[[$inst getBBox] yMin] != $row_y} {
            fail "[$inst getName] is out of the bank row"
        }
    }
    set row_mid  [um [expr {$row_y + [[[lindex $banks 0] getMaster] getHeight] / 2}]]
    set core_mid [um [expr {([$core yMin] + [$core yMax]) / 2}]]
    if {abs($row_mid - $core_mid) > 3.0} {
        fail [format "bank row centre at %.1f um, core centre at %.1f um" $row_mid $core_mid]
    }
    set row_top [[[lindex $banks 0] getBBox] yMax]
}

set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [macros_of fakeram_256x64] {
    set box [$inst getBBox]
    if {[info exists row_top] && [$box yMin] < $row_top} {
        fail "table macro [$inst getName] is not in the north band"
    }
    if {([$box xMin] + [$box xMax]) / 2 < $core_mid_x} {
        fail "table macro [$inst getName] lies in the west half"
    }
}
foreach inst [macros_of fakeregfile_64x64] {
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 2.5} {
        fail "queue macro [$inst getName] is not at the north edge"
    }
}
pass "macros checked: [llength $banks] banks, tables, queues"

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 macro
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 10} {
                fail "cell [$inst getName] inside the keep-out of $macro"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell inside a macro keep-out"
}

# ---------------------------------------------------------------
# Power-only layers
# ---------------------------------------------------------------
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getName] in $power_only} {
                incr high
                break
            }
        }
    }
}
if {$high} {
    fail "$high signal nets on $power_only"
} else {
    pass "no signal wire on $power_only"
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# Each chain is traced from its scan_in port through SI pins, across
# buffers and inverter pairs, to a scan_out port: 15 balanced chains on clk and one
# on qclk, every scan flop in exactly one, no synchronizer first stage.
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# Unused spare flops stay out of the chains, their clocks on a tie cell
proc tied_spare {inst} {
    if {![string match spare_c* [$inst getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[tied_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$scan_flops} {
    set stitched 0
    set lengths {}
    set chain_fail 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [$block findNet "scan_in\[$chain\]"]
        set length 0
        set domain [expr {$chain < 15 ? "clk" : "qclk"}]
        set end {}
        while {$net ne "NULL"} {
            set next [loads_through_buffers $net]
            if {[llength $next] != 1} {
                fail "chain $chain splits or stops after $length flops ([llength $next] loads)"
                set chain_fail 1
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set end $object
                break
            }
            incr length
            if {[string match *first_stage* [$object getName]]} {
                fail "chain $chain passes the synchronizer first stage [$object getName]"
                set chain_fail 1
            }
            if {[clock_port_of $object] ne $domain} {
                fail "chain $chain holds [$object getName], which is not on $domain"
                set chain_fail 1
                break
            }
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            fail "chain $chain ends at '$end', not scan_out\[$chain\]"
            set chain_fail 1
        }
        lappend lengths $length
        incr stitched $length
    }
    set clk_lengths [lrange $lengths 0 14]
    if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
        fail "clk chains range from [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops"
        set chain_fail 1
    }
    if {$stitched != $scan_flops} {
        fail "$stitched of $scan_flops scan flops are in chains"
        set chain_fail 1
    }
    if {!$chain_fail} {
        set spares ""
        if {$spare_flops} { set spares ", and $spare_flops unused spare flops outside them, clocks tied" }
        pass "16 chains: 15 on clk of [lindex $clk_lengths 0] flops, one on qclk of [lindex $lengths 15], all $scan_flops scan flops$spares"
    }
} else {
    pass "no scan flops, no chains to trace"
}

if {$failed} {
    puts "check_floorplan FAIL"
    exit 1
}
puts "check_floorplan PASS"
