# Level targets of the slice and the top

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Record a failure and go on
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_levels: FAIL $message"
}

# Print a figure against its limit, and fail when it is over
proc judge {name figure limit unit over {kind limit}} {
  set verdict [expr {$over ? "FAIL" : "pass"}]
  puts [format "check_levels: %-26s %9.3f %s, %s %s %s, %s" $name $figure $unit $kind $limit $unit $verdict]
  if {$over} {
    fail [format "%s is %.3f %s, %s %s %s" $name $figure $unit $kind $limit $unit]
  }
}

# Open a database of its own for each level
proc open_level {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  puts "check_levels: read $file"
  return [[$db getChip] getBlock]
}

# Tapcells and fillers hold no logic and are left out of the counts
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set slice_db [setting CHECK_SLICE_DB build/pgdir_slice/6_final.odb]
set top_db [setting CHECK_TOP_DB build/pgdir_top/6_final.odb]
set slice [open_level $slice_db]
set top [open_level $top_db]

# Count each level's cells by threshold voltage, SLVT by the _SL suffix
set slvt_limit [setting CHECK_SLVT_MAX_PCT 32]
foreach level {slice top} {
  set block [set $level]
  if {$block eq ""} {
    continue
  }
  set flavors [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      set flavor other
    }
    dict incr flavors $flavor
  }
  set cells [tcl::mathop::+ {*}[dict values $flavors]]
  puts "check_levels: [$block getName] cells by flavor: $flavors"
  set share [expr {100.0 * [dict get $flavors SL] / max($cells, 1)}]
  judge "SLVT share of [$block getName]" $share $slvt_limit % [expr {$share > $slvt_limit || !$cells}]
}

# Measure the slice utilization, cells and arrays over the core
if {$slice ne ""} {
  set dbu [$slice getDbUnitsPerMicron]
  set core [$slice getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$slice getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "check_levels: slice cells %.1f um2, arrays %.1f um2, tapcells %.1f um2, core %.1f um2" \
    $cell_area $macro_area $tap_area $core_area]
  puts [format "check_levels: slice utilization with tapcells %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

  # The specification sets 52% for the first floorplan only and no limit for later stages
  set utilization_limit [setting CHECK_UTILIZATION_MAX_PCT ""]
  if {$utilization_limit eq ""} {
    puts [format "check_levels: %-26s %9.3f %%, 52%% at the first floorplan and no limit later" \
      "slice utilization" $utilization]
  } else {
    judge "slice utilization" $utilization $utilization_limit % [expr {$utilization > $utilization_limit}]
  }
}

# Find the four slices at the top
if {$top ne ""} {
  set dbu [$top getDbUnitsPerMicron]
  set die [$top getDieArea]
  foreach name {u_slice_nw u_slice_ne u_slice_se u_slice_sw} {
    set inst [$top findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pgdir_slice"} {
      fail "no slice instance $name in [$top getName]"
      set top ""
      break
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    set box($name) [$inst getBBox]
  }
}

# Measure the channels between the slices and the spine between the rows
if {$top ne ""} {
  proc um {value} {
    return [expr {$value / double($::dbu)}]
  }
  set channel_limit [setting CHECK_CHANNEL_MAX_UM 10.0]
  set spine_target [setting CHECK_SPINE_UM 60.48]
  set north_channel [um [expr {[$box(u_slice_ne) xMin] - [$box(u_slice_nw) xMax]}]]
  set south_channel [um [expr {[$box(u_slice_se) xMin] - [$box(u_slice_sw) xMax]}]]
  foreach {label width} [list "north channel" $north_channel "south channel" $south_channel] {
    judge $label $width $channel_limit um [expr {$width > $channel_limit || $width < 0}]
  }

  # The spine keeps the height of the specification, since its tracks were counted at that height
  set north_bottom [expr {min([$box(u_slice_nw) yMin], [$box(u_slice_ne) yMin])}]
  set south_top [expr {max([$box(u_slice_sw) yMax], [$box(u_slice_se) yMax])}]
  set spine [um [expr {$north_bottom - $south_top}]]
  judge "spine height" $spine $spine_target um [expr {abs($spine - $spine_target) > 0.001}] target

  # Check that the rows line up and that each slice touches its edges of the die
  set offsets [list \
    "u_slice_nw west edge" [expr {[$box(u_slice_nw) xMin] - [$die xMin]}] \
    "u_slice_sw west edge" [expr {[$box(u_slice_sw) xMin] - [$die xMin]}] \
    "u_slice_ne east edge" [expr {[$die xMax] - [$box(u_slice_ne) xMax]}] \
    "u_slice_se east edge" [expr {[$die xMax] - [$box(u_slice_se) xMax]}] \
    "u_slice_nw north edge" [expr {[$die yMax] - [$box(u_slice_nw) yMax]}] \
    "u_slice_ne north edge" [expr {[$die yMax] - [$box(u_slice_ne) yMax]}] \
    "u_slice_sw south edge" [expr {[$box(u_slice_sw) yMin] - [$die yMin]}] \
    "u_slice_se south edge" [expr {[$box(u_slice_se) yMin] - [$die yMin]}]]
  foreach {label offset} $offsets {
    if {$offset != 0} {
      fail [format "%s is %.3f um from the die edge" $label [um $offset]]
    }
  }
  puts [format "check_levels: die %.3f x %.3f um, slices flush with the die edges" [um [$die dx]] [um [$die dy]]]
}

# Finish with the verdict
if {[llength $failures]} {
  puts "check_levels: FAIL with [llength $failures] failures"
  exit 1
}
puts "check_levels: PASS"
exit 0
