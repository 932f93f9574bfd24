# Top grid stack ECO

source flow/lib/common.tcl
read_db $build/5_route.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stack_layers {M2 M3 M4 M5 M6}
set pad_layers {M3 M4 M5 M6}

# Each M7 strap drops a stack of vias onto every rail of its net, about one stack every 5.4 um
# along a rail. Where the router left a signal shape on M3 to M6 against such a stack, the stack
# (vias V2 to V6 and its M5 and M6 pads) is removed and the rail is fed by its neighbours. Other
# markers are listed and left for the sign-off. The halo is wider than any spacing rule of M3 to M6.
set halo [expr {round(0.1 * $dbu)}]

# Read router markers
proc stack_markers {path} {
  set markers {}
  set file [open $path]
  set type ""
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap source [split [string trim $sources] " "] {
        expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
      }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $nets $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne "" && ![string match "*srcs:*" $line] && ![string match "*comment*" $line]} {
      error "stack eco: unread line in $path: $line"
    }
  }
  close $file
  return $markers
}

# Find a via's bottom layer
proc stack_via_bottom {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  return [[$via getBottomLayer] getName]
}

# Index stacks by centre
proc stack_index {net} {
  global stack_layers pad_layers
  set vias {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[stack_via_bottom $box] in $stack_layers} {
          dict lappend vias [$box getViaXY] $box
        }
      } elseif {[[$box getTechLayer] getName] in $pad_layers} {
        lappend pads $box
      }
    }
  }
  return [list $vias $pads]
}

set markers [stack_markers $build/reports/5_2_route_drc.rpt]
puts "stack eco: [llength $markers] router markers read"
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supplies [$net getName] [stack_index $net]
  }
}

# Count signal wiring
proc stack_signal_entries {block} {
  set total 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire count]
    }
  }
  return $total
}
set signal_before [stack_signal_entries $block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set removed {}
set left {}
set report [open $build/reports/5_2_stacks.txt w]
foreach marker $markers {
  lassign $marker type nets x0 y0 x1 y1 layer
  set supply [lmap net $nets {expr {[dict exists $supplies $net] ? $net : [continue]}}]
  set signal [lmap net $nets {expr {[dict exists $supplies $net] ? [continue] : $net}}]
  if {[llength $supply] != 1 || [llength $signal] != 1 || $layer ni $pad_layers} {
    lappend left $marker
    puts $report "left: $type [join $nets {, }] at ($x0, $y0) - ($x1, $y1) on $layer"
    continue
  }
  set supply [lindex $supply 0]
  set xmin [expr {round($x0 * $dbu) - $halo}]
  set ymin [expr {round($y0 * $dbu) - $halo}]
  set xmax [expr {round($x1 * $dbu) + $halo}]
  set ymax [expr {round($y1 * $dbu) + $halo}]
  lassign [dict get $supplies $supply] vias pads
  set found {}
  dict for {centre boxes} $vias {
    foreach box $boxes {
      if {[$box xMin] <= $xmax && [$box xMax] >= $xmin && [$box yMin] <= $ymax && [$box yMax] >= $ymin} {
        lappend found $centre
        break
      }
    }
  }
  if {![llength $found]} {
    lappend left $marker
    puts $report "left: $type [join $nets {, }] at ($x0, $y0) - ($x1, $y1) on $layer, at no stack of $supply"
    continue
  }
  foreach centre $found {
    if {[dict exists $removed "$supply $centre"]} continue
    dict set removed "$supply $centre" [list $type $signal $layer]
    puts $report [format "removed: %s stack at (%.3f, %.3f) for %s %s of %s on %s" $supply \
      [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] $type $signal $supply $layer]
  }
}

# Remove listed stacks
set boxes_removed 0
dict for {key reason} $removed {
  lassign $key supply cx cy
  lassign [dict get $supplies $supply] vias pads
  foreach box [dict get $vias [list $cx $cy]] {
    odb::dbSBox_destroy $box
    incr boxes_removed
  }
  foreach box $pads {
    if {[$box xMin] <= $cx && [$box xMax] >= $cx && [$box yMin] <= $cy && [$box yMax] >= $cy} {
      odb::dbSBox_destroy $box
      incr boxes_removed
    }
  }
  # Reindex, since the old index holds destroyed boxes
  dict set supplies $supply [stack_index [$block findNet $supply]]
}

# Check nothing else changed
foreach inst [$block getInsts] {
  if {[list [$inst getLocation] [[$inst getMaster] getName]] ne [dict get $places [$inst getName]]} {
    error "stack eco: [$inst getName] changed"
  }
}
set signal_after [stack_signal_entries $block]
if {$signal_after != $signal_before} {
  error "stack eco: signal wiring changed from $signal_before to $signal_after entries"
}
puts $report "[dict size $removed] stacks removed ($boxes_removed boxes), [llength $left] markers left"
close $report
puts "stack eco: [dict size $removed] stacks removed ($boxes_removed boxes) at [llength $markers] router markers, [llength $left] markers left"
write_db $build/5_2_stacks.odb
puts "flow: wrote $build/5_2_stacks.odb"
