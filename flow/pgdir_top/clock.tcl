# Top clock tree stage

source flow/pgdir_top/common.tcl
source flow/lib/balance.tcl
set ::env(FLOW_STAGE) clock

# Clock tree settings
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_trunk_span 60.0
# Leaf clusters of at most 16 registers within 25 um, and clock gates in fours within 40 um.
# The router takes the leaf nets as signal nets onto M2 and M3 (about 40 ohm/um), while the tree
# is estimated on M5 (19 ohm/um): with clusters of 30 within 50 um, and clock gates clustered
# over up to 221 um, one leaf read 107 ps at FF after the global route and the top read setup
# -222.7 ps and hold -53.6 ps there. Short leaves keep that difference small.
set clock_cluster_size 16
set clock_cluster_diameter 25
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 40
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_group 16
set clock_delay_buffer BUFx4_ASAP7_75t_L
set ring_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_tolerance 12
set hold_margin 10

top_load 3_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Free the kit's delay cells, which the list above bars with every *xp* cell. The resizer
# reads its buffer list once a session, so they are freed before any repair. One HB4xp67
# gives about 2.6 times the delay of a BUFx2 at FF: with BUFx2 alone, input hold took 3,004
# buffers within 20 um of the west edge and the global route overflowed there.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_wire_rc -clock -layer M5

# Take the slices' and the arrays' clock pins off their nets. The tree builder would put them on
# a macro tree of their own, and the slices need the trunk instead.
set slice_clock_pins {}
set array_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$master getName] eq "pgdir_slice"} {
      lappend slice_clock_pins $pin_name
    } else {
      lappend array_clock_pins [list $pin_name [$net getName]]
    }
    disconnect_pin [$net getName] [get_pins $pin_name]
  }
}
puts "clock: [llength $slice_clock_pins] slice and [llength $array_clock_pins] array clock pins taken off the tree"

# Cut a list of {x y item} in two along its longer side until no part holds more than max
proc top_bisect {items max} {
  if {[llength $items] <= $max} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [top_bisect [lrange $sorted 0 [expr {$half - 1}]] $max] [top_bisect [lrange $sorted $half end] $max]]
}

# Give every local group of a clock gate's registers its own copy of the gate, at the group's
# centre. A gate then sits at the leaves of the register tree and drives its registers itself,
# where the tree builder would put a tree of two or three levels below a single gate, and its
# enable is timed against a clock only one gate delay ahead of the registers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set groups [top_bisect $sinks $clock_gate_group]
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
      incr copies
    }
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock: [$gate getName] drives [llength $sinks] registers as [llength $groups] gates"
}
puts "clock: [llength $gates] clock gates, $copies copies added"
set_placement_padding -global -left 1 -right 1
detailed_placement

# Each copy loads its gate's enable net, so an enable that fed one gate now feeds up to 128
# (743 ps of slew on the snoop unit's field gates without this repair). Buffer the enables
# before the tree is timed.
estimate_parasitics -placement
repair_design
detailed_placement

# Build the register trees of clk and ring_clk at the slow corner, on the port nets only, so
# that each gate drives its own registers. The builder's obstruction handling moved every
# H-tree buffer to the die's east edge, because the slices cover the die above and below the
# spine, which doubled the latency and stretched leaf nets to 110 um. The spine is free of
# obstructions but for the arrays, so the tree is built without it.
set root_nets [list [[[$block findBTerm clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]]
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -no_obstruction_aware -repair_clock_nets \
  -clk_nets $root_nets

# List the tree's buffers that drive registers below a net
proc top_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || ![string match BUF* [$master getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$load_master isSequential] && ![$load_master isBlock]} {
          lappend leaves $inst
          break
        }
      }
      lappend nets $output
    }
  }
  return $leaves
}

# Hang each array clock pin on the register tree, one level above its nearest leaf buffer,
# through a buffer beside the pin. The pin's 25 fF and the longer wire make that buffer slower
# than a leaf, so a pin fed beside a leaf would be clocked late.
set index 0
foreach item $array_clock_pins {
  lassign $item pin_name net_name
  set pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$block findNet $net_name]
  set leaves [top_leaf_buffers $net]
  if {![llength $leaves]} {
    error "clock: no leaf buffer below $net_name for $pin_name"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set feed [[$leaf findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  set box [[$pin getInst] getBBox]
  set offset [expr {($macro_halo_x + 0.5) * $dbu}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {([$box xMin] - $offset) / double($dbu)}]
  } else {
    set x [expr {([$box xMax] + $offset) / double($dbu)}]
  }
  connect_pin [$feed getName] [get_pins $pin_name]
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list $pin_name] \
    -location [list $x [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_array_$index -net_name clk_array_$index
  puts [format "clock: %s on %s beside %s, %.1f um from it" $pin_name [$feed getName] [$leaf getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
  incr index
}

# Build the trunk along the spine's centre line. The port feeds evenly spaced repeaters up to a
# split point midway between the west and east slice clock pins, and a tap buffer at each pin
# column drives the north and south slice pins, which lie on one vertical line. The register tree
# hangs on the split point, so it shares the trunk up to there with the slices.
set clock_port_net [[$block findBTerm clk] getNet]
set rows {}
foreach row [$block getRows] {
  lappend rows [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set centre_y [expr {([tcl::mathfunc::min {*}$rows] + [tcl::mathfunc::max {*}$rows]) / 2.0 / $dbu}]
set columns {}
foreach pin_name $slice_clock_pins {
  lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
  dict lappend columns [expr {round($x / 10.0) * 10 / double($dbu)}] $pin_name
}
if {[dict size $columns] != 2} {
  error "clock: slice clock pins stand in [dict size $columns] columns, not 2"
}
set column_x [lsort -real [dict keys $columns]]
set split_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set register_roots {}
foreach iterm [$clock_port_net getITerms] {
  lappend register_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach pin_name $slice_clock_pins {
  connect_pin [$clock_port_net getName] [get_pins $pin_name]
}
set repeaters [expr {int(ceil($split_x / $clock_trunk_span)) - 1}]
for {set index 0} {$index < $repeaters} {incr index} {
  set x [expr {$split_x * ($index + 1) / ($repeaters + 1)}]
  insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [concat $register_roots $slice_clock_pins] \
    -location [list $x $centre_y] -buffer_name clk_trunk_repeater_$index -net_name clk_trunk_$index
  puts [format "clock: trunk repeater %d at x %.1f" $index $x]
}
insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [concat $register_roots $slice_clock_pins] \
  -location [list $split_x $centre_y] -buffer_name clk_trunk_split -net_name clk_trunk_split
set index 0
foreach x $column_x {
  insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [dict get $columns $x] \
    -location [list $x $centre_y] -buffer_name clk_trunk_tap_$index -net_name clk_trunk_tap_$index
  incr index
}

# Give the trunk twice the spacing of a signal wire, from the slice pins up to the port. Its width
# stays at the layer's minimum: the kit's rules bar a width of an even multiple of the minimum,
# and a double-width trunk left 17 width markers (M4.W.3, M5.W.3, M6.W.3) and a bent M5 wire at
# its split point in run top_signoff_2.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets {}
set tap_inputs {}
foreach pin_name $slice_clock_pins {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set tap [[$net getFirstOutput] getInst]
  lappend tap_inputs [$tap getName]/A
  while {$net ne $clock_port_net && $net ni $trunk_nets} {
    lappend trunk_nets $net
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
}
set tap_inputs [lsort -unique $tap_inputs]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: trunk nets [lmap net $trunk_nets {$net getName}]"

set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1

# Return the centre of a list of pins in microns
proc top_pins_centre {pins} {
  set xs {}
  set ys {}
  foreach pin_name $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

# Delay the register tree or the slices' taps until the top's registers are clocked with the
# slices' registers, whose latency is the trunk's arrival at the slice pin plus the slices' own
# mean register latency from their views
proc top_slice_pin_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin_name $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk slow]}]
  }
  return [expr {$sum / [llength $pins] * 1e12}]
}
# Balance the tree's roots against each other. The tree builder builds the clock gates' tree
# apart from the registers' tree, and on the routed top of top_route_7 the replay queue's gated
# registers were clocked 100 ps before the ingress registers that feed them at SS (358.3 against
# 458.6 ps), on the worst setup paths. A delay buffer goes ahead of each root whose registers
# are early, one round at a time, until every root's registers are within the tolerance of the
# latest root's as first measured.
proc top_root_registers {pin_name} {
  set block [ord::get_db_block]
  set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set name [[$load_inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $name]} {
        foreach out [$load_inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$load_inst getMaster] isSequential] && ![[$load_inst getMaster] isBlock] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"} {
        lappend registers [$load_inst getName]/CLK
      }
    }
  }
  return $registers
}
proc top_mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin_name $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk slow]}]
  }
  return [expr {$sum / max([llength $pins], 1) * 1e12}]
}
set root_registers {}
foreach root $register_roots {
  set registers [top_root_registers $root]
  if {[llength $registers]} {
    dict set root_registers $root $registers
  }
}
set root_delays 0
set latest ""
for {set round 0} {$round < 12} {incr round} {
  set means {}
  dict for {root registers} $root_registers {
    dict set means $root [top_mean_arrival $registers]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "clock: root balance round $round, [join [lmap {root mean} $means {format {%s %d registers %.1f ps} $root [llength [dict get $root_registers $root]] $mean}] {, }]"
  set inserted 0
  dict for {root mean} $means {
    if {$mean >= $latest - $clock_balance_tolerance} continue
    lassign [[sta::sta_to_db_pin [get_pins $root]] getAvgXY] found x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $root] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_root_delay_$root_delays -net_name clk_root_delay_$root_delays
    # The root moves up to the new buffer's input, which later delays must drive
    set buffer [lindex [lmap inst [[ord::get_db_block] getInsts] {
      expr {[string match clk_root_delay_${root_delays}* [$inst getName]] ? [$inst getName] : [continue]}
    }] 0]
    set registers [dict get $root_registers $root]
    dict unset root_registers $root
    dict set root_registers $buffer/A $registers
    set register_roots [lmap pin $register_roots {expr {$pin eq $root ? "$buffer/A" : $pin}}]
    incr root_delays
    incr inserted
  }
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $root_delays delay buffers ahead of the tree's roots"

set file [open $slice_views/pgdir_slice_slow.latency]
set slice_latency [string trim [read $file]]
close $file
# The routed top reads its slice-path registers later against the slices than this stage's
# placement estimate does: balanced here to +9.0 ps, they read +20.2 to +32.7 ps in the flat
# timing of the routed top at SS (run top_route_6, limit 30). The balance therefore aims at
# 15 ps ahead of the slices' registers.
set clock_balance_offset 15
set count 0
for {set round 0} {$round < 30} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set target [expr {[top_slice_pin_arrival $slice_clock_pins] + $slice_latency - $clock_balance_offset}]
  puts [format "clock: round %d, register mean %.1f ps, slice registers less the offset %.1f ps" $round $mean $target]
  if {abs($mean - $target) <= $clock_balance_tolerance} break
  if {$mean < $target} {
    set loads $register_roots
  } else {
    set loads $tap_inputs
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads \
    -location [top_pins_centre $loads] -buffer_name clk_delay_$count -net_name clk_delay_$count
  incr count
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $count delay buffers between the register tree and the slices"

# Delay ring_clk until its registers are clocked with the core's. In shift the tester drives both
# clocks in phase, and the ring stop's paths between them then see only the difference of the trees.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_roots {}
foreach iterm [$ring_port_net getITerms] {
  lappend ring_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set core_mean [mean_clock_arrival clk slow]
set ring_count 0
for {set round 0} {$round < 40} {incr round} {
  set ring_mean [mean_clock_arrival ring_clk slow]
  puts [format "clock: round %d, ring_clk registers %.1f ps, clk registers %.1f ps" $round $ring_mean $core_mean]
  if {$ring_mean >= $core_mean - $clock_balance_tolerance} break
  insert_buffer -buffer_cell $ring_delay_buffer -load_pins $ring_roots \
    -location [top_pins_centre $ring_roots] -buffer_name ring_clk_delay_$ring_count -net_name ring_clk_delay_$ring_count
  incr ring_count
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $ring_count delay buffers ahead of the ring_clk tree"
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build/reports/4_1_clock_paths.rpt

# Reload the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
flow_read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
flow_report 4_1_tree
write_db $build/4_1_tree.odb

# Repair setup, then hold at both corners with a margin for flat timing
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
utl::redirectFileBegin $build/reports/4_cts_clock.rpt
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
utl::redirectFileEnd
flow_save 4_cts
