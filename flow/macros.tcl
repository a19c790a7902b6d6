# ---------------------------------------------------------------
# macros.tcl  Bank row, translation table and queue placement
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

# Origins snap to 0.432 um in x (site and M5 track) and 2.16 um in y
# (row and M4 track), so the left-edge pins land on M4 tracks.
set step_x 0.432
set step_y 2.16
set halo   $::env(MACRO_ROWS_HALO_X)

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# The west macro of a pair is mirrored so that both pin edges face
# the channel between them.
proc place_pair {west east x y channel} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    return [expr {$x + 2 * $width + $channel}]
}

# ---------------------------------------------------------------
# Bank row
# ---------------------------------------------------------------
# Four pairs across the middle of the core, pair 0 in the west. Pinless
# backs of neighbouring pairs stand one halo apart.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
    error "macros.tcl: expected 8 fakeram_256x128, found [llength $banks]"
}
set bank_w  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_h  [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(PBUF_CHANNEL_UM)
set row_w   [expr {4 * (2 * $bank_w + $channel) + 3 * $halo}]
if {$row_w > $core_w} {
    error "macros.tcl: bank row of $row_w um does not fit a core of $core_w um"
}

set x [snap [expr {$core_lx + ($core_w - $row_w) / 2}] $step_x]
set y [snap [expr {$core_ly + ($core_h - $bank_h) / 2}] $step_y]
foreach {west east} $banks {
    set x [place_pair $west $east $x $y $channel]
    set x [expr {$x + $halo}]
}

# ---------------------------------------------------------------
# North band
# ---------------------------------------------------------------
# The two table macros sit against the north edge toward the east,
# facing one channel. The queue macros sit against the north edge
# near the middle, under the queue engine's pins.
set tables [macros_of fakeram_256x64]
set table_w [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_h [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set table_channel $::env(PBUF_TABLE_CHANNEL_UM)
set table_x [snap [expr {$core_lx + $::env(PBUF_TABLE_X) * $core_w - $table_w - $table_channel / 2}] $step_x]
set table_y [expr {floor(($core_uy - $table_h) / $step_y) * $step_y}]
place_pair {*}$tables $table_x $table_y $table_channel

set queues [macros_of fakeregfile_64x64]
set queue_w [expr {[[[lindex $queues 0] getMaster] getWidth] / double($dbu)}]
set queue_h [expr {[[[lindex $queues 0] getMaster] getHeight] / double($dbu)}]
set queue_channel $::env(PBUF_QUEUE_CHANNEL_UM)
set queue_x [snap [expr {$core_lx + $::env(PBUF_QUEUE_X) * $core_w - $queue_w - $queue_channel / 2}] $step_x]
set queue_y [expr {floor(($core_uy - $queue_h) / $step_y) * $step_y}]
place_pair {*}$queues $queue_x $queue_y $queue_channel

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
foreach inst [concat $banks $tables $queues] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
