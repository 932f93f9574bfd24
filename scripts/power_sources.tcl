# Bump points of the top's supply mesh

# Usage: DESIGN=pgdir_top openroad -no_init -exit scripts/power_sources.tcl (reads SOURCES_DB,
# default build/pgdir_top/2_floorplan.odb, and prints the [power] sources for signoff/pgdir_top.toml)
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
set bump_pitch 40.0

# Put one bump of each rail on every 40 um of its M9 straps, the two rails offset by half a pitch
# in y so that the bumps form a staggered grid
set lines {}
foreach {net_name offset} {VDD 20.0 VSS 40.0} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $columns]} {
    error "power_sources: $net_name has no M9 straps in $database"
  }
  set points {}
  foreach column [lsort -real -index 0 -unique $columns] {
    lassign $column x bottom top
    for {set y [expr {[$die yMin] / double($dbu) + $offset - $bump_pitch / 2}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
      if {$y <= $bottom + 1.0 || $y >= $top - 1.0} continue
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "power_sources: $net_name has [llength $columns] M9 straps and [llength $points] bumps"
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
puts "power_sources: TOML follows"
foreach line $lines {
  puts $line
}
