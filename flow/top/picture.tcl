# Layout picture from a DEF: openroad -gui, with QT_QPA_PLATFORM=offscreen
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set supply [expr {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY)}]
gui::set_display_controls "Nets/Power" visible $supply
gui::set_display_controls "Nets/Ground" visible $supply
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

# Standard cells are far below a pixel at this scale, so the placement shows as a density map.
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The whole die in a picture PICTURE_WIDTH pixels wide
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / $width}] $::env(PICTURE_PNG)
exit
