# ---------------------------------------------------------------
# pdn.tcl  Supply grid from M1 rails to M9 bump straps
# ---------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Bank row extent
# ---------------------------------------------------------------
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set row_lx  $core_ux
set row_ux  $core_lx
set row_ly  $core_uy
set row_uy  $core_ly
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set row_lx [expr {min($row_lx, [$box xMin] / double($dbu))}]
        set row_ux [expr {max($row_ux, [$box xMax] / double($dbu))}]
        set row_ly [expr {min($row_ly, [$box yMin] / double($dbu))}]
        set row_uy [expr {max($row_uy, [$box yMax] / double($dbu))}]
    }
}

# M6 runs in the bands north and south of the row only, since the row's
# M6 tracks carry the buses that cross it.
set m6_pitch 5.4
set m6_clear 1.0
set south_count [expr {int(($row_ly - $m6_clear - $core_ly) / $m6_pitch)}]
set north_start [expr {$row_uy + $m6_clear - $core_ly}]
# North sets reach the core's top edge. With the last VDD strap 10 um
# below it, the top rows drew their current through M5 alone and held
# the drop's peak at the table channel.
set north_count [expr {int(($core_uy - $core_ly - $north_start - $m6_pitch / 2 - 0.288) / $m6_pitch) + 1}]

# M5 and M7 are densest over the row's width.
proc strap_sets {layer width dense sparse lx ux core_lx core_ux} {
    set west_count  [expr {int(($lx - $core_lx) / $sparse)}]
    set row_count   [expr {int(ceil(($ux - $core_lx - $west_count * $sparse) / $dense))}]
    set east_start  [expr {$west_count * $sparse + $row_count * $dense}]
    set east_count  [expr {int(($core_ux - $core_lx - $east_start) / $sparse)}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $sparse -offset 0.3 -number_of_straps $west_count
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $dense \
        -offset [expr {$west_count * $sparse + 0.3}] -number_of_straps $row_count
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $sparse \
        -offset [expr {$east_start + 0.3}] -number_of_straps $east_count
}

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch -offset 0.5          -number_of_straps $south_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch -offset $north_start -number_of_straps $north_count

# Landing rows over the bank row, eight a rail, where M7 feeds M5 over
# the macros and in the pair channels. pdn_rows.tcl cuts them at the
# pairs' backs once the grid stands.
set row_pitch [expr {($row_uy - $row_ly) / $::env(PBUF_PAD_ROWS)}]
add_pdn_stripe -grid core -layer M6 -width $::env(PBUF_PAD_WIDTH) -pitch $row_pitch \
    -offset [expr {$row_ly - $core_ly + $row_pitch / 4}] -number_of_straps $::env(PBUF_PAD_ROWS)
strap_sets M5 $::env(PBUF_M5_WIDTH) $::env(PBUF_M5_ROW_PITCH) $::env(PBUF_M5_PITCH) $row_lx $row_ux $core_lx $core_ux
strap_sets M7 0.544 5.4 $::env(PBUF_M7_PITCH) $row_lx $row_ux $core_lx $core_ux
add_pdn_stripe -grid core -layer M8 -width $::env(PBUF_M8_WIDTH) -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PBUF_M9_WIDTH) -pitch $::env(PBUF_M9_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default cut pitch break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------
# Macro supply pins are M4 bars across the whole macro; the M5 straps
# above them take the current.
#
# A queue register file draws as much as a bank on a sixth of its area,
# and the row pitch left it one M5 strap a rail. Its own grid puts M5
# over it at a fine pitch, so that every bar meets several straps.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid queues -layer M5 -width $::env(PBUF_QUEUE_M5_WIDTH) \
    -pitch $::env(PBUF_QUEUE_M5_PITCH) -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
