# Slice clock tree steps

# Take the arrays' clock pins off clk while the register tree is built
proc clock_before_tree {} {
  global array_clocks
  set array_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net_name [[[$inst findITerm clk] getNet] getName]
    lappend array_clocks [list [$inst getName] $net_name]
    disconnect_pin $net_name [get_pins [$inst getName]/clk]
  }
  puts "clock: [llength $array_clocks] array clock pins taken off the tree"
}

# Split sinks ({pin x y}) into clusters of at most size sinks, in columns by x and then rows
# by y, so that every cluster covers a compact box. The clusters are filled to 85% on average,
# which leaves room for the refinement below.
proc clock_clusters {sinks size} {
  set count [llength $sinks]
  set clusters [expr {int(ceil($count / (0.85 * $size)))}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set columns [expr {max(1, min($clusters, round(sqrt($clusters * double($width) / $height))))}]

  set result {}
  set sorted [lsort -real -index 1 $sinks]
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set first_cluster [expr {$clusters * $column / $columns}]
    set next_cluster [expr {$clusters * ($column + 1) / $columns}]
    set end [expr {$count * $next_cluster / $clusters}]
    set strip [lsort -real -index 2 [lrange $sorted $start [expr {$end - 1}]]]
    set rows [expr {$next_cluster - $first_cluster}]
    for {set row 0} {$row < $rows} {incr row} {
      set first [expr {[llength $strip] * $row / $rows}]
      set last [expr {[llength $strip] * ($row + 1) / $rows - 1}]
      lappend result [lrange $strip $first $last]
    }
    set start $end
  }

  # Refine the strips, whose clusters run long beside the macros, in a few rounds that give
  # each sink to the nearest cluster centre with room left
  for {set round 0} {$round < 6} {incr round} {
    set centres [lmap cluster $result {
      list [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
    }]
    set pairs {}
    set index 0
    foreach sink $sinks {
      lassign $sink pin x y
      set cluster 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        lappend pairs [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $index $cluster]
        incr cluster
      }
      incr index
    }
    set taken {}
    set result [lrepeat [llength $centres] {}]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index cluster
      if {[dict exists $taken $index] || [llength [lindex $result $cluster]] >= $size} continue
      dict set taken $index 1
      lset result $cluster end+1 [lindex $sinks $index]
    }
    set result [lsearch -all -inline -not -exact $result {}]
  }
  return $result
}

# Move a point in um out of every macro and its halo, to the nearest side
proc clock_free_point {x y} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $macro_halo_x - 1.0}]
    set right [expr {[$box xMax] / double($dbu) + $macro_halo_x + 1.0}]
    set bottom [expr {[$box yMin] / double($dbu) - $macro_halo_y - 1.0}]
    set top [expr {[$box yMax] / double($dbu) + $macro_halo_y + 1.0}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set exits {}
    foreach {exit_x exit_y} [list $left $y $right $y $x $bottom $x $top] {
      lappend exits [list [expr {abs($exit_x - $x) + abs($exit_y - $y)}] $exit_x $exit_y]
    }
    lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
  }
  return [list $x $y]
}

# Place an instance centred on a point in um, outside the macros. The legalizer moves it
# onto a site later.
proc clock_place {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  lassign [clock_free_point $x $y] x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

# Make a buffer between a clock net and a new net, and mark the new net as a clock
proc clock_buffer {cell name input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block $output_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $input_net]
  [$inst findITerm Y] connect $net
}

# Move a clock pin onto another net
proc clock_move_pin {iterm net_name} {
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $net_name]
}

# Drive a group of registers from its source net through one driver and a leaf buffer for
# each cluster. Returns the driver's position in um.
proc clock_group {group source_net} {
  global clock_driver_buffer clock_leaf_buffer clock_cluster_size
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Collect the register clock pins on the source net
  set sinks {}
  foreach iterm [[$block findNet $source_net] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Make the driver first, since the leaves hang on its net
  set driver_net clknet_$group
  clock_buffer $clock_driver_buffer clkbuf_$group $source_net $driver_net

  # Move each cluster onto a leaf buffer at its centre
  set index 0
  set leaf_xs {}
  set leaf_ys {}
  foreach cluster [clock_clusters $sinks $clock_cluster_size] {
    set leaf clkbuf_leaf_${group}_$index
    clock_buffer $clock_leaf_buffer $leaf $driver_net clknet_leaf_${group}_$index
    set x 0.0
    set y 0.0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      clock_move_pin $iterm clknet_leaf_${group}_$index
      set x [expr {$x + $sink_x / [llength $cluster]}]
      set y [expr {$y + $sink_y / [llength $cluster]}]
    }
    lassign [clock_place $leaf $x $y] x y
    lappend leaf_xs $x
    lappend leaf_ys $y
    incr index
  }

  # Put the driver at the centre of its leaves
  set x [expr {[tcl::mathop::+ {*}$leaf_xs] / $index}]
  set y [expr {[tcl::mathop::+ {*}$leaf_ys] / $index}]
  lassign [clock_place clkbuf_$group $x $y] x y
  puts [format "clock: %s, %d registers on %d leaves, driver at (%.1f, %.1f)" $group \
    [llength $sinks] $index $x $y]
  return [list $x $y]
}

# Build the tree. Each clock gate moves beside the driver of its own registers, so that the
# weak gate drives a short wire. The ungated registers hang on the port through their own
# driver, which the gate balancing then delays to match the gated branches.
proc clock_build_tree {} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set port_name [[[$block findBTerm clk] getNet] getName]

  # Build one branch for each clock gate
  set gates {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    lassign [clock_group [$gated_net getName] [$gated_net getName]] x y
    clock_place [$inst getName] $x $y
    lappend gates $inst
    lappend xs $x
    lappend ys $y
  }

  set ::clock_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  # Build the ungated branch on the port
  lassign [clock_group ungated $port_name] x y

  # Feed the gates from one root buffer beside the ungated driver. The port's wire then ends
  # in one place near the spine edge, and the root drives the longer way up to the gates.
  clock_buffer $clock_root_buffer clkbuf_root $port_name clknet_root
  foreach inst $gates {
    clock_move_pin [$inst findITerm CLK] clknet_root
  }
  clock_place clkbuf_root $x $y
}

# Hang the arrays on a branch of their own from the port, through a root at the gates'
# centre and a buffer beside each clock pin. The arrays are then clocked about a gate and a
# leaf ahead of the registers, which adds hold margin to the paths into them, takes setup
# margin from those paths and gives setup margin to the read paths. Run this after the gates
# are balanced, because the balancing delays the first buffer on the port that has no gate
# below it.
proc clock_after_tree {} {
  global array_clocks macro_halo_x clock_array_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]

  # Put the arrays' root at the gates' centre. The pins join the port net by odb, and the
  # parasitics are estimated again, because insert_buffer refuses a netlist changed since.
  set pins {}
  foreach item $array_clocks {
    set inst_name [lindex $item 0]
    [[$block findInst $inst_name] findITerm clk] connect $port_net
    lappend pins $inst_name/clk
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_array_buffer -load_pins $pins -location $::clock_centre \
    -buffer_name clkbuf_arrays -net_name clknet_arrays

  set index 0
  foreach item $array_clocks {
    lassign $item inst_name net_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

    # Place the buffer just outside the halo, level with the clock pin
    set box [$inst getBBox]
    set offset [expr {($macro_halo_x + 0.5) * $dbu}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {([$box xMin] - $offset) / $dbu}]
    } else {
      set x [expr {([$box xMax] + $offset) / $dbu}]
    }
    insert_buffer -buffer_cell $clock_array_buffer \
      -load_pins [list "$inst_name/clk"] -location [list $x [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkbuf_array_$index -net_name clk_array_$index
    puts "clock: $inst_name on clknet_arrays"
    incr index
  }
}
