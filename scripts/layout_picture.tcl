# layout picture of a placed or routed database, for runs/
# run under Xvfb: PICTURE_DB=... PICTURE_PNG=... openroad -gui -no_splash scripts/layout_picture.tcl
read_db $::env(PICTURE_DB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 600 $::env(PICTURE_PNG)
exit
