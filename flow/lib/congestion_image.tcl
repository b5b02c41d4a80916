gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
save_image -width 1600 $::env(BUILD_DIR)/reports/$::env(LEVEL)_congestion.png
