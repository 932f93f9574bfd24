# Slice macros and pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the arrays
set tag_arrays {}
set sharer_arrays {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend tag_arrays $inst }
    fakeram_256x128 { lappend sharer_arrays $inst }
  }
}
if {[llength $tag_arrays] != 4 || [llength $sharer_arrays] != 1} {
  error "floorplan: expected 4 tag arrays and 1 sharer array, found [llength $tag_arrays] and [llength $sharer_arrays]"
}
set tag_arrays [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_arrays]
set sharer_array [lindex $sharer_arrays 0]

# Place a macro by its lower left corner and fix it
proc slice_place_macro {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Tag arrays 0 and 1 down the west edge, pins facing east. The lower array stands a gap below
# the upper one, because the upper array's lowest M4 pin has no access beside the lower
# array's obstruction when they abut.
set tag_width [expr {[[[lindex $tag_arrays 0] getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[[lindex $tag_arrays 0] getMaster] getHeight] / double($dbu)}]
set lower_y [expr {$core_y1 - 2 * $tag_height - $tag_gap}]
slice_place_macro [lindex $tag_arrays 0] $core_x0 [expr {$core_y1 - $tag_height}] MY
slice_place_macro [lindex $tag_arrays 1] $core_x0 $lower_y MY

# Tag arrays 2 and 3 down the east edge, pins facing west
slice_place_macro [lindex $tag_arrays 2] [expr {$core_x1 - $tag_width}] [expr {$core_y1 - $tag_height}] R0
slice_place_macro [lindex $tag_arrays 3] [expr {$core_x1 - $tag_width}] $lower_y R0

# Sharer array at the middle of the north edge, pins facing west
set sharer_width [expr {[[$sharer_array getMaster] getWidth] / double($dbu)}]
set sharer_height [expr {[[$sharer_array getMaster] getHeight] / double($dbu)}]
set sharer_x [expr {0.054 * round((($core_x0 + $core_x1 - $sharer_width) / 2) / 0.054)}]
slice_place_macro $sharer_array $sharer_x [expr {$core_y1 - $sharer_height}] R0

# List a port's bits in index order
proc slice_port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit_name [$bterm getName]
    if {[string first "$name\[" $bit_name] == 0 && [regexp {\[(\d+)\]$} $bit_name -> index]} {
      lappend bits [list $index $bit_name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins along the south edge in interface order, one group for each channel
set pin_groups {
  {lkp_valid lkp_data lkp_credit}
  {rsp_valid rsp_data}
  {reg_in_valid reg_in_data reg_out_valid reg_out_data}
  {scan_en scan_in scan_out}
  {clk rst_n}
}
set pin_names {}
foreach group $pin_groups {
  set names {}
  foreach port $group {
    lappend names {*}[slice_port_bits $port]
  }
  lappend pin_names $names
}
set pin_count [llength [concat {*}$pin_names]]
if {$pin_count != [llength [$block getBTerms]]} {
  error "floorplan: pin groups hold $pin_count of [llength [$block getBTerms]] ports"
}
set span [expr {$pin_count * $pin_pitch + ([llength $pin_groups] - 1) * $pin_group_gap}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set x [expr {($die_width - $span) / 2}]
foreach names $pin_names {
  foreach name $names {
    set track_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track_x 0] -pin_size {0.024 0.288} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $pin_group_gap}]
}
puts [format "floorplan: %d pins on the south edge over %.1f um" $pin_count $span]
