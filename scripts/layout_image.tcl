# Layout picture of a stage

set design $::env(DESIGN)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image [file normalize runs/${design}_$stage.png]
read_db build/$design/$stage.odb

# Show cells, macros and pins over the M5 straps only
foreach layer {M1 M2 M3 M4 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Tracks/*" visible false

# Save the die at about 600 pixels across, or with IMAGE_AREA ("x0 y0 x1 y1" in um) and
# IMAGE_NAME that window of it, with the cells whose names match IMAGE_HIGHLIGHT highlighted
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(IMAGE_AREA)]} {
  if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
  }
  lassign $::env(IMAGE_AREA) x0 y0 x1 y1
  set image [file normalize runs/${design}_$::env(IMAGE_NAME).png]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 800.0}] $image
} else {
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  save_image -area [list 0 0 $width $height] -resolution [expr {$width / 600.0}] $image
}
puts "layout_image: wrote $image"
