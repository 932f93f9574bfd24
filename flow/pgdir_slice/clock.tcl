# Slice clock tree steps

# Take the arrays' clock pins off clk. The tree builder would otherwise give the arrays a
# macro tree of their own, clocked well before the registers that feed them.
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

# List the tree's buffers that drive registers, from the clock port down to the first gate
proc clock_leaf_buffers {net} {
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
      set drives_registers 0
      foreach load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$load_master isSequential] && ![$load_master isBlock]} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      }
      lappend nets $output
    }
  }
  return $leaves
}

# Hang each array's clock pin on the register tree, through a buffer of the leaf size beside
# the pin
proc clock_after_tree {} {
  global array_clocks macro_halo_x
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach item $array_clocks {
    lassign $item inst_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    set leaves [clock_leaf_buffers [$block findNet $net_name]]
    if {![llength $leaves]} {
      error "clock: no leaf buffer on $net_name"
    }

    # Find the nearest leaf buffer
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

    # Feed the array's buffer one level above the leaf. The array pin's 25 fF and the long
    # wire make its buffer slower than a leaf, so the array would otherwise be clocked late.
    set driver [[$feed getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
    }

    # Place a twin of the leaf just outside the halo, level with the clock pin
    set box [$inst getBBox]
    set offset [expr {($macro_halo_x + 0.5) * $dbu}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {([$box xMin] - $offset) / $dbu}]
    } else {
      set x [expr {([$box xMax] + $offset) / $dbu}]
    }
    connect_pin [$feed getName] [get_pins $inst_name/clk]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] \
      -load_pins [list "$inst_name/clk"] -location [list $x [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkbuf_array_$index -net_name clk_array_$index
    puts [format "clock: %s on %s beside %s, %.1f um from it" $inst_name [$feed getName] [$leaf getName] \
      [expr {[lindex $best 0] / double($dbu)}]]
    incr index
  }
}
