# Top ECO on the routed database: apply the threshold-voltage swaps of flow/pgdir_top/repair_route.tcl
#
# A session with the database alone, no timer and no router: each listed instance takes its twin
# master in place. The stage then checks that it moved no cell, that each swap kept the cell's
# footprint and name stem, and that every net's wiring is as the detailed route left it.

source flow/lib/common.tcl
read_db $build/5_2_slew.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Wire entries of every net: segments, vias and patches
proc eco_wire_entries {block} {
  set total 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire count]
    }
  }
  return $total
}
set wire_before [eco_wire_entries $block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set file [open $build/5_3_swaps.txt]
set swapped 0
while {[gets $file line] >= 0} {
  lassign [split $line " "] name original target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set current [[$inst getMaster] getName]
  if {$current ne $original} {
    error "eco: $name is a $current, the list says $original"
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $original {} stem
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $target {}] ne $stem} {
    error "eco: $target is no twin of $original ($name)"
  }
  set old_master [$inst getMaster]
  set new_master [$db findMaster $target]
  if {$new_master eq "NULL"} {
    error "eco: no master $target"
  }
  if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
    error "eco: $target and $original differ in size"
  }
  if {![$inst swapMaster $new_master]} {
    error "eco: $name did not take $target"
  }
  incr swapped
}
close $file

# Nothing moved, and the wiring is the detailed route's
foreach inst [$block getInsts] {
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $places [$inst getName]]} {
    error "eco: [$inst getName] moved"
  }
}
set wire_after [eco_wire_entries $block]
if {$wire_after != $wire_before} {
  error "eco: the wiring changed from $wire_before to $wire_after entries"
}
puts "eco: $swapped cells swapped to a twin of another threshold; no cell moved; $wire_after wire entries, as routed"
write_db $build/5_3_repair.odb
puts "flow: wrote $build/5_3_repair.odb"
