read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb
set routed [string match 6_* $::env(IMAGE_STAGE)]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible $routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Cells are narrower than a pixel at this scale, so a placed design shows as its density map and a routed one as its
# signal wires.
if {!$routed} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::fit

set box [[ord::get_db_block] getBBox]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 700 $::env(IMAGE_FILE)
