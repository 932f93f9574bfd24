# Routing congestion picture

set design $::env(DESIGN)
set stage $::env(IMAGE_STAGE)
set image [file normalize runs/${design}_groute_congestion.png]
read_db build/$design/$stage.odb

# Refuse a database that holds no global routes, since the map would be empty
if {![grt::have_routes]} {
  error "congestion_image: build/$design/$stage.odb holds no global routes"
}

# Show the congestion map over the outlines of cells, arrays and slices
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# Dump the map and report its worst bins
file mkdir build/figures
set dump build/figures/${design}_${stage}_congestion.csv
gui::dump_heatmap Routing $dump
set file [open $dump]
gets $file
set worst 0.0
set over 0
set bins 0
while {[gets $file line] >= 0} {
  set value [lindex [split $line ,] end]
  if {![string is double -strict $value]} continue
  incr bins
  set worst [expr {max($worst, $value)}]
  if {$value > 100.0} {
    incr over
  }
}
close $file
puts [format "congestion_image: %d bins, worst %.1f%%, %d over 100%%" $bins $worst $over]

# Save the die at about 0.2 um a pixel
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set resolution [expr {$width > 200 ? 0.25 : 0.16}]
save_image -area [list 0 0 $width $height] -resolution $resolution $image
puts "congestion_image: wrote $image from build/$design/$stage.odb"
