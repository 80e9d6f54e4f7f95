# =============================================================================
# layout_picture.tcl : small PNG of a placed or routed database
# =============================================================================

# Run as:  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
#          with PICTURE_ODB, PICTURE_PNG and PICTURE_PIXELS in the environment
read_db $::env(PICTURE_ODB)

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / $::env(PICTURE_PIXELS)}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution $resolution $::env(PICTURE_PNG)
exit
