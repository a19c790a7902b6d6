# ---------------------------------------------------------------
# clock_tree.tcl  Clock trunks, trees and detached SRAM clocks
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------
# Bank row and pair channels
# ---------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [list $inst [[$inst getBBox] xMin]]
    }
}
set banks [lmap entry [lsort -integer -index 1 $banks] {lindex $entry 0}]
set row_lx [um [[[lindex $banks 0] getBBox] xMin]]
set row_ux [um [[[lindex $banks end] getBBox] xMax]]
set row_ly [um [[[lindex $banks 0] getBBox] yMin]]
set row_uy [um [[[lindex $banks 0] getBBox] yMax]]

set channels {}
foreach {west east} $banks {
    lappend channels [list [um [[$west getBBox] xMax]] $row_ly [um [[$east getBBox] xMin]] $row_uy]
}

# ---------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------
# The macros join the register tree once it stands (clock_join.tcl),
# so that the builder does not balance them on a tree of their own.
set ::pbuf_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::pbuf_macro_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $::pbuf_macro_clocks] macro clock pins detached"

# ---------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------
# A trunk is a chain of buffers from the clock pin to the point where
# the tree branches. Its last net takes every load of the pin's net.
proc build_trunk {port_name points master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set source [$block findNet $port_name]
    set loads  {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }

    set net $source
    set index 0
    foreach point $points {
        set buffer [odb::dbInst_create $block $master "clk_trunk_${port_name}_buffer_$index"]
        $buffer setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "clk_trunk_${port_name}_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# clk runs east along the middle of the south band to the middle of the
# bank row, where the tree branches north and south.
set south_y [expr {([um [$core yMin]] + $row_ly) / 2}]
set row_mid [expr {($row_lx + $row_ux) / 2}]
set clk_points {}
foreach fraction {0.5 1.0} {
    lappend clk_points [list [expr {$fraction * $row_mid}] $south_y]
}
set clk_trunk [build_trunk clk $clk_points BUFx24_ASAP7_75t_SL]

# qclk runs north through the west band to the north band, where its
# registers and the queue macros are.
set west_x  [expr {($row_lx + [um [$core xMin]]) / 2}]
set north_y [expr {($row_uy + [um [$core yMax]]) / 2}]
set qclk_points [list [list $west_x $south_y] [list $west_x [expr {($row_ly + $row_uy) / 2}]] \
    [list $west_x $north_y]]
set qclk_trunk [build_trunk qclk $qclk_points BUFx16f_ASAP7_75t_SL]

set trunk_cells [get_cells clk_trunk_*]
set_dont_touch $trunk_cells

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# Blockages over the pair channels keep tree buffers out of them, where
# the selects and macros draw the most current. They are taken away
# again before the cells there are legalized.
set blockages {}
foreach channel $channels {
    lassign $channel lx ly ux uy
    lappend blockages [odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
}

# The builder starts at the clock pins and keeps the trunks, so the
# branches behind the clock gates are balanced with the rest. SLVT
# buffers take the insertion delay at SS from about 400 ps in LVT to
# about 350 ps. A level may name its own buffers and a slew aim at the
# registers (PBUF_TREE_BUFFERS, PBUF_TREE_SLEW_PS).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
if {[info exists ::env(PBUF_TREE_BUFFERS)]} {
    set tree_buffers $::env(PBUF_TREE_BUFFERS)
}
set tree_slew {}
if {[info exists ::env(PBUF_TREE_SLEW_PS)]} {
    set tree_slew [list -max_slew $::env(PBUF_TREE_SLEW_PS)]
}
# Further options of the builder that a level may give (PBUF_TREE_OPTIONS)
set tree_options {}
if {[info exists ::env(PBUF_TREE_OPTIONS)]} {
    set tree_options $::env(PBUF_TREE_OPTIONS)
}

# A level may let the builder copy a clock gate to a far group of its
# registers (PBUF_TREE_COPY_GATES); the router's option for it comes from
# the tool include
if {[info exists ::env(PBUF_TREE_COPY_GATES)] && $::env(PBUF_TREE_COPY_GATES) eq "1"} {
    lappend tree_options {*}$::env(PBUF_TREE_COPY_GATES_OPTION)
}
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx24_ASAP7_75t_SL \
    -max_skew $::env(PBUF_TREE_SKEW_PS) \
    -no_inverters {*}$tree_slew {*}$tree_options

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set in_channels 0
set buffers 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    incr buffers
    lassign [$inst getLocation] x y
    foreach channel $channels {
        lassign $channel lx ly ux uy
        if {[um $x] > $lx && [um $x] < $ux && [um $y] > $ly && [um $y] < $uy} {
            incr in_channels
        }
    }
}
puts "clock_tree: $buffers clock buffers, $in_channels of them in pair channels"
