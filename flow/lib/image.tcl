# Placement only: routing layers and the grid would hide the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit
save_image -width 1600 $::env(BUILD_DIR)/reports/$::env(LEVEL)_place.png
