# Top placement stage

source flow/pgdir_top/common.tcl
source flow/lib/scan.tcl
set ::env(FLOW_STAGE) place

# Placement and scan settings
set place_density 0.62
set pass_stage_columns 3
set pass_stage_pitch 3.6
set edge_keepout 3.0
set tap_clearance 1.5
set scan_chains 8
set scan_last_avoid {*stage1*}
set lockup_cell DLLx1_ASAP7_75t_L
top_load 2_floorplan

# Find the spine from the rows
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set row_edges {}
foreach row [$block getRows] {
  lappend row_edges [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set spine_bottom [expr {[tcl::mathfunc::min {*}$row_edges] / double($dbu)}]
set spine_top [expr {[tcl::mathfunc::max {*}$row_edges] / double($dbu)}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

# Routing layers and cells the repair may use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Place the passing bus stages by script at the west end, the middle and the east end of the
# spine, and hold them fixed through global placement. The placer's regions do not serve here:
# it counts the slices' area against each region (utilization -17% on a 12 um region) and
# diverges, and a region without a group held nothing. Each stage's registers stand in bit
# order over the spine's height, in the order of the edge pins, in columns with room between
# them for the port buffers and the input hold repair.
set stage_bottom [expr {$spine_bottom + 1.08}]
set stage_top [expr {$spine_top - 1.08}]
set stage_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($stage_bottom * $dbu) && [$box yMax] <= round($stage_top * $dbu)} {
    dict lappend stage_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set stage_ys [lsort -integer [dict keys $stage_rows]]

# Taps and end caps stand fixed in the rows: a register steps east past them
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
proc top_stage_site {y x width} {
  global stage_rows fixed_cells
  set step 54
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $fixed_cells $y]} {
      foreach cell [dict get $fixed_cells $y] {
        lassign $cell x0 x1
        if {$x < $x1 + $step && $x + $width + $step > $x0} {
          set x [expr {$x1 + $step}]
          set moved 1
        }
      }
    }
  }
  foreach segment [dict get $stage_rows $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x + $width <= $x1} {
      return [list $x $orient]
    }
  }
  return {}
}
proc top_stage_bit {inst} {
  if {[regexp {_data\[(\d+)\]} [$inst getName] -> bit]} {
    return $bit
  }
  return 100000
}
# Keep cells off the strips beside the west and east edge pins. With the stages' first column
# at the edge, the gcells beside the pass_in pins overflowed after hold repair (185 overflow
# along x 0.57 to 1.14 um and at the east edge).
# The strips start past the end caps, which a blockage may not cover.
foreach {x0 x1} [list 0.54 $edge_keepout [expr {$die_width - $edge_keepout}] [expr {$die_width - 0.54}]] {
  create_blockage -region [list $x0 $spine_bottom $x1 $spine_top]
}

foreach stage {west middle east} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_pass_bus.stage_${stage}_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend members [list [top_stage_bit $inst] $inst]
    }
  }
  if {![llength $members]} {
    error "place: no registers of stage_$stage"
  }
  set members [lmap item [lsort -integer -index 0 $members] {lindex $item 1}]
  set width [expr {[[[lindex $members 0] getMaster] getWidth] / double($dbu)}]
  set columns {}
  switch $stage {
    west { set first [expr {$edge_keepout + 0.54}] }
    middle { set first [expr {($die_width - $width - ($pass_stage_columns - 1) * $pass_stage_pitch) / 2}] }
    east { set first [expr {$die_width - $edge_keepout - 0.54 - $width - ($pass_stage_columns - 1) * $pass_stage_pitch}] }
  }

  # Keep the east stage clear of the east slices' clock tap, which drops from the trunk at
  # their clock pins. Over it, the stage's first column overflowed the global route.
  if {$stage eq "east"} {
    set tap_box [[[$block findInst u_slice_ne] findITerm clk] getBBox]
    set tap_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0 / $dbu}]
    set span [expr {$width + ($pass_stage_columns - 1) * $pass_stage_pitch}]
    if {$first < $tap_x + $tap_clearance && $first + $span > $tap_x - $tap_clearance} {
      set first [expr {$tap_x - $tap_clearance - $span}]
    }
  }
  for {set column 0} {$column < $pass_stage_columns} {incr column} {
    lappend columns [expr {0.054 * round(($first + $column * $pass_stage_pitch) / 0.054)}]
  }
  set count [llength $members]
  set row_count [llength $stage_ys]
  if {$count > $row_count * $pass_stage_columns} {
    error "place: $count registers of stage_$stage for $row_count rows"
  }
  set previous -1
  set column 0
  for {set index 0} {$index < $count} {incr index} {
    set row_index [expr {$index * $row_count / $count}]
    set column [expr {$row_index == $previous ? $column + 1 : 0}]
    set previous $row_index
    set y [lindex $stage_ys $row_index]
    set inst [lindex $members $index]
    set site [top_stage_site $y [expr {round([lindex $columns $column] * $dbu)}] [[$inst getMaster] getWidth]]
    if {![llength $site]} {
      error "place: stage_$stage register $index has no site at [lindex $columns $column] [expr {$y / double($dbu)}]"
    }
    lassign $site x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts [format "place: %d registers of stage_%s in %d rows at x %s" $count $stage $row_count \
    [join [lmap x $columns {format %.2f $x}] " "]]
}

# Place globally, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The ingress registers that the transaction table's key match reads (the key, the page's top
# bit and the held format check) start the loop through the key match and the consume decision
# back into the ingress registers' enable. The first placement leaves them at the request pins,
# about 80 um east of the table's and the replay queue's key match, and the loop then crosses
# that distance twice (u_ingress1.main_data[41] into u_ingress0.main_data[82], run top_route_8).
# Set each of them at the centre of the cells that it drives, looking through buffers and
# inverters, hold them there, and place the logic that feeds only their data inputs again,
# starting from the first placement (incremental), so that the loop crosses once and the request
# inputs, which have half a cycle, carry the distance instead. A whole second placement around
# the held registers set the top's west end otherwise, and its global route overflowed two
# gcells beside the passing bus's west stage (a trial of this change).
set match_patterns [list {u_ingress*.main_data\[3[2-9]\]*} {u_ingress*.main_data\[4[01]\]*} {u_ingress*.main_data\[62\]*} {u_ingress*.format_error_q*}]
proc top_sink_centre {inst} {
  set seen [dict create [$inst getName] 1]
  set frontier [list $inst]
  set xs {}
  set ys {}
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} continue
          set cell [$sink getInst]
          if {[dict exists $seen [$cell getName]]} continue
          dict set seen [$cell getName] 1
          if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            lappend next $cell
          } else {
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
          }
        }
      }
    }
    set frontier $next
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $xs]]
}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
      [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
  }
}
set match_regs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  # The database keeps the netlist's escapes before the brackets
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $match_patterns {
    if {[string match $pattern $name]} {
      lappend match_regs $inst
      break
    }
  }
}
if {[llength $match_regs] != 24} {
  error "place: expected 24 ingress registers read by the key match, found [llength $match_regs]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $match_regs {
  set centre [top_sink_centre $inst]
  if {![llength $centre]} {
    error "place: [$inst getName] drives no cell"
  }
  lassign $centre x y sinks
  set old [$inst getBBox]
  set old_x [$old xMin]
  set old_y [$old yMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {54 * round(($x - $width / 2.0) / 54.0)}]
  set y [expr {round($spine_bottom * $dbu) + $row_height * round(($y - $spine_bottom * $dbu) / $row_height)}]
  # Step out of an array's keep-out to its nearer side
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $row_height > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - $width - 54 : $x1 + 54}]
      set x [expr {54 * round($x / 54.0)}]
    }
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "place: %s from %.1f %.1f to %.1f %.1f, the centre of %d cells" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sinks]
}

# Take up the logic that feeds only a held register's data input (its load multiplexer), so that
# the incremental placement sets it beside the register rather than leaving it at the pins
proc top_cone {inst depth} {
  set cone [dict create [$inst getName] $inst]
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach input $frontier {
      set net [$input getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [dict exists $cone [$driver getName]]} continue
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$driver getPlacementStatus] ni {PLACED}} continue
      set own 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]]} { set own 0 }
      }
      if {!$own} continue
      dict set cone [$driver getName] $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend next $iterm }
      }
    }
    set frontier $next
  }
  dict unset cone [$inst getName]
  return [dict values $cone]
}
set freed 0
foreach inst $match_regs {
  foreach cell [top_cone $inst 4] {
    $cell setPlacementStatus NONE
    incr freed
  }
}
puts "place: $freed cells feeding the held registers' data inputs placed again"
if {!$freed} {
  error "place: no cell feeds the held registers' data inputs alone"
}
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Free the held registers for legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ([string match "u_pass_bus.stage_*" [$inst getName]] || [lsearch -exact $match_regs $inst] >= 0)} {
    $inst setPlacementStatus PLACED
  }
}
flow_report 3_1_global

# Collect the top's scan flops by clock, ring_clk or clk
set ring_net [[$block findBTerm ring_clk] getNet]
set clock_net [[$block findBTerm clk] getNet]
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  if {[[$inst findITerm CLK] getNet] eq $ring_net} {
    lappend ring_flops $flop
  } else {
    lappend core_flops $flop
  }
}
puts "place: [llength $core_flops] scan flops on clk, [llength $ring_flops] on ring_clk"

# Cut a clock's flops into one stripe a chain from west to east, each ordered as a serpentine
proc top_stripes {flops chain_count} {
  set flops [lsort -real -index 0 $flops]
  set total [llength $flops]
  set stripes {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    lappend stripes [concat \
      [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] 1.35 1] \
      [scan_serpentine [lrange $stripe $half end] 1.35 0]]
  }
  return $stripes
}

# Stitch flops in order from a net, keeping a synchronizer's first stage off the end, and
# return the net of the last output
proc top_stitch {order source avoid_last file chain} {
  set block [ord::get_db_block]
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end != [llength $order] - 1} {
    set moved [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $moved
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $source
    }
    puts $file "$chain [$inst getName]"
  }
  return $source
}

# Add a lockup latch behind a net at a place, clocked by the launching side's clock, and return
# the net of its output
proc top_lockup {name clock source x y} {
  global lockup_cell
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Return the centre of an instance pin in database units
proc top_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch each top chain through the four slices: ring_clk flops, a lockup latch, clk flops, a
# lockup latch, then each slice's chain behind a lockup latch, and out of u_slice_sw
set ring_stripes [top_stripes $ring_flops $scan_chains]
set core_stripes [top_stripes $core_flops $scan_chains]
set file [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set slice_input [[$block findInst u_slice_nw] findITerm "scan_in\[$chain\]"]
  $slice_input disconnect

  # Ring flops first, as the ring stop lies at the west end beside scan_in. The lockup latch
  # stands beside the last ring flop, on the ring_clk tree's leaves.
  set ring_order [lindex $ring_stripes $chain]
  set core_order [lindex $core_stripes $chain]
  if {[llength $ring_order]} {
    set source [top_stitch $ring_order $source $scan_last_avoid $file $chain]
    set source [top_lockup "scan_lockup_ring_$chain" $ring_net $source \
      {*}[top_pin_centre [$source getFirstOutput]]]
  }

  # Clock flops, then into u_slice_nw
  set source [top_stitch $core_order $source $scan_last_avoid $file $chain]
  set source [top_lockup "scan_lockup_nw_$chain" $clock_net $source {*}[top_pin_centre $slice_input]]
  $slice_input connect $source

  # Slice to slice
  foreach slice {u_slice_ne u_slice_se u_slice_sw} {
    set target [[$block findInst $slice] findITerm "scan_in\[$chain\]"]
    set link [$target getNet]
    $target disconnect
    set source [top_lockup "scan_lockup_[string range $slice 8 end]_$chain" $clock_net $link {*}[top_pin_centre $target]]
    $target connect $source
  }
  puts "place: chain $chain has [llength $ring_order] ring_clk and [llength $core_order] clk flops ahead of the slices"
}
close $file

# Repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, repair setup, legalize again
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cell_usage -verbose
flow_save 3_place
