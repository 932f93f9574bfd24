# Floorplan stage

source flow/lib/common.tcl
set ::env(FLOW_STAGE) floorplan
flow_read_libraries
read_verilog $build/1_synth.v
link_design $design
flow_read_constraints

# Add up cell and macro area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core at the target utilization, unless the block gives its core size. Rows stay
# on the 0.27 um grid from the die origin, and the core top lands on a multiple of 2.16 um so
# that macros flush with it keep their M4 pins on the 0.048 um track grid.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {0.054 * round(sqrt($core_area * $core_aspect) / 0.054)}]
  set core_height [expr {$core_area / $core_width}]
}
set core_top [expr {2.16 * ceil(($core_margin + $core_height) / 2.16)}]
set core_height [expr {$core_top - $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Record the sizes for the floorplan check
set file [open $build/reports/2_floorplan.size w]
puts $file [list cell_area $cell_area macro_area $macro_area core_area [expr {$core_width * $core_height}]]
close $file

# Draw die, core, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# Place macros and pins
source flow/$design/floorplan.tcl

# Cut rows around macros and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Build the power grid
source flow/$design/pdn.tcl
pdngen

# Swap flops for their scan twins
source flow/lib/scan.tcl
scan_replace_flops

flow_save 2_floorplan
