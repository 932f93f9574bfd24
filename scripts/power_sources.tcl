# Bump sources of the top's supply mesh

# Usage: DESIGN=pgdir_top openroad -no_init -exit scripts/power_sources.tcl
# Reads SOURCES_DB (default build/pgdir_top/2_floorplan.odb) and prints the [power] sources. With
# SOURCES_TOML set to signoff/pgdir_top.toml it also replaces the two source lists in that file.
source flow/pgdir_top/common.tcl
flow_read_libraries
top_read_slice_libs
set database build/pgdir_top/2_floorplan.odb
if {[info exists ::env(SOURCES_DB)]} {
  set database $::env(SOURCES_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]

# Bump grid
set bump_pitch 40.0
set pad_size 16.0
set half_pitch [expr {$bump_pitch / 2}]
set half_pad [expr {$pad_size / 2}]

# Collect the M9 straps of each net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} continue
      lappend straps($net_name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps($net_name)]} {
    error "power_sources: $net_name has no M9 straps in $database"
  }
  set straps($net_name) [lsort -real -index 0 $straps($net_name)]
}

# Place the pads on a staggered grid centred on the die, VDD where the column and row numbers
# are both odd and VSS where both are even, so each rail has one bump every 40 um each way
set column_count [expr {int(floor(($centre_x - $die_left - $half_pad) / $half_pitch))}]
set row_count [expr {int(floor(($centre_y - $die_bottom - $half_pad) / $half_pitch))}]
foreach net_name {VDD VSS} {
  set pads($net_name) {}
}
for {set column -$column_count} {$column <= $column_count} {incr column} {
  for {set row -$row_count} {$row <= $row_count} {incr row} {
    set odd [expr {$column & 1}]
    if {$odd != ($row & 1)} continue
    set net_name [expr {$odd ? "VDD" : "VSS"}]
    lappend pads($net_name) [list [expr {$centre_x + $column * $half_pitch}] [expr {$centre_y + $row * $half_pitch}]]
  }
}

# Feed each pad at squares along every strap of its net that lies wholly under the pad. A
# square is as wide as the strap, so the squares tile the strap's area under the pad.
set lines {}
foreach net_name {VDD VSS} {
  set rows {}
  set point_count 0
  foreach pad $pads($net_name) {
    lassign $pad x y
    set points {}
    set covered 0
    foreach strap $straps($net_name) {
      lassign $strap left right bottom top
      if {$left < $x - $half_pad || $right > $x + $half_pad} continue
      if {$bottom > $y - $half_pad || $top < $y + $half_pad} continue
      incr covered
      set width [expr {$right - $left}]
      set steps [expr {int(round($pad_size / $width))}]
      for {set step 0} {$step < $steps} {incr step} {
        set point_y [expr {$y - $half_pad + ($step + 0.5) * $pad_size / $steps}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
      }
    }
    if {$covered < 2} {
      error [format "power_sources: the %s pad at %.3f %.3f covers %d M9 straps of its net, not two" \
        $net_name $x $y $covered]
    }
    incr point_count [llength $points]
    lappend rows "  [join $points {, }],"
  }
  puts [format "power_sources: %s has %d M9 straps, %d pads of %.0f um and %d points" $net_name \
    [llength $straps($net_name)] [llength $pads($net_name)] $pad_size $point_count]
  lappend lines "sources.$net_name = \[" {*}$rows "\]"
}

puts "power_sources: TOML follows"
foreach line $lines {
  puts $line
}

# Replace the source lists in the configuration, leaving every other line as it is
if {[info exists ::env(SOURCES_TOML)]} {
  set stream [open $::env(SOURCES_TOML)]
  set old [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set new {}
  set skipping 0
  set written 0
  foreach line $old {
    if {$skipping} {
      if {[string trim $line] eq "\]"} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^sources\.(VDD|VSS)\s*=} $line]} {
      if {!$written} {
        lappend new {*}$lines
        set written 1
      }
      set skipping [expr {![regexp {\]\s*$} $line]}]
      continue
    }
    lappend new $line
  }
  if {!$written} {
    error "power_sources: $::env(SOURCES_TOML) has no sources.VDD or sources.VSS line to replace"
  }
  set stream [open $::env(SOURCES_TOML) w]
  puts $stream [join $new "\n"]
  close $stream
  puts "power_sources: wrote the sources into $::env(SOURCES_TOML)"
}
