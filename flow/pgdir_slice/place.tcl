# Slice placement steps

# Return the sharer array's box in um
proc slice_sharer_box {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set bbox [$inst getBBox]
    return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {expr {$value / double($dbu)}}]
  }
  error "place: no sharer array"
}

# Fence the victim logic beside the sharer array's read pins, just below the spares
proc place_before_global {} {
  global macro_halo_x victim_cells victim_box_width victim_box_height spare_box_height
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [slice_sharer_box] x0 y0 x1 y1
  set right [expr {$x0 - $macro_halo_x}]
  set left [expr {$right - $victim_box_width}]
  set top [expr {($y0 + $y1 - $spare_box_height) / 2}]
  set bottom [expr {$top - $victim_box_height}]

  set region [odb::dbRegion_create $block victim]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region victim]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $victim_cells [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0} {
    error "place: no cells match $victim_cells"
  }
  puts [format "place: %d victim cells fenced in %.1f %.1f %.1f %.1f" $count $left $bottom $right $top]
}

# Fix the spares beside the sharer array's pins, centred on the array's height
proc place_after_global {} {
  global macro_halo_x spare_gates spare_flops spare_box_width spare_box_height
  set block [ord::get_db_block]

  # Drop the fence once the victim logic is placed. The legalizer crashes on the group
  # (DPL, in checkPadding) after the timing repair has changed its members.
  set group [$block findGroup victim]
  set region [$block findRegion victim]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  lassign [slice_sharer_box] x0 y0 x1 y1
  set right [expr {$x0 - $macro_halo_x}]
  set middle [expr {($y0 + $y1) / 2}]
  set box [list [expr {$right - $spare_box_width}] [expr {$middle - $spare_box_height / 2}] \
    $right [expr {$middle + $spare_box_height / 2}]]
  spares_place [concat $spare_gates $spare_flops] $box clk TIELOx1_ASAP7_75t_L/L
}
