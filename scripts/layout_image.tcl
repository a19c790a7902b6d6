# ---------------------------------------------------------------
# layout_image.tcl  Small picture of the final layout
# ---------------------------------------------------------------
# IMAGE_DEF and IMAGE_FILE name the layout and the picture.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# At this size the supply straps and signal wires would hide the
# floorplan, so this session's copy keeps only the clock wires. A
# session without a display cannot hide layers.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 360.0}] $::env(IMAGE_FILE)
