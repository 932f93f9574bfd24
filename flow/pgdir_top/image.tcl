# Top layout picture

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image [file normalize runs/pgdir_top_$stage.png]
read_db build/pgdir_top/$stage.odb

# Show cells, arrays, slices and pins with no wires or straps
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# Draw at 0.2 um a pixel, so that a row of cells stays visible
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $width $height] -resolution 0.2 $image
puts "image: wrote $image"
