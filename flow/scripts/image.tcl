read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Cells are narrower than a pixel at this scale, so the placement shows as its density map.
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::fit

set box [[ord::get_db_block] getBBox]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 700 $::env(IMAGE_FILE)
