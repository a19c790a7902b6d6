# ---------------------------------------------------------------
# layout_image.tcl  Small picture of the final layout
# ---------------------------------------------------------------
# Run in openroad -gui with QT_QPA_PLATFORM=offscreen; IMAGE_DEF and
# IMAGE_FILE name the layout and the picture.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false

# The supply straps on M8 and M9 would hide the rest
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 420.0}] $::env(IMAGE_FILE)
