# PLACEMENT PICTURE
# Reads the placed DEF with the kit's views, since the layout database of the
# place and route run is not readable here.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the grid. The viewer's pin markers are left out,
# since it draws those of a polygon die away from their edges.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
catch { gui::set_display_controls "Misc/Pin Markers" visible false }

# Offscreen the viewer has no visible area of its own, so the die is given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 2000 $::env(PICTURE_PNG)
exit
