# Top threshold-voltage ECO

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_2_slew
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Swap twins only. The kit's L, R and SL twins of a cell share one layout (their abstracts differ
# only in an implant obstruction), so a swap leaves every wire valid. The swaps go to a list that
# flow/pgdir_top/apply_swaps.tcl applies without the timer, since the resizer's swaps drop wire
# entries here (279,756 of 3,366,579 in a trial on top_route_6). Sizing on the routed top needed
# the router again, which crashed or read over a million violations (top_repair_6 to top_repair_8).
# Free every twin of a cell that the top holds, the weak *xp* cells among them
set twins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} {
    dict set twins $base 1
  }
}
foreach base [dict keys $twins] {
  unset_dont_use [get_lib_cells -quiet [list */${base}_ASAP7_75t_L */${base}_ASAP7_75t_R */${base}_ASAP7_75t_SL]]
}

# Masters before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc eco_figures {label} {
  set failing 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_max] < 0} {
      incr failing
    }
  }
  puts [format "eco: %s setup %.1f ps (TNS %.1f ps, %d register data pins), hold %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] $failing [worst_slack -min]]
}
flow_report 5_3_repair_before
eco_figures before

# The resizer's cell swaps call the global router's database callback, which crashes (signal 11 in
# GlobalRouter::addDirtyNet) unless an incremental global route is open
global_route -start_incremental

# Sign-off read setup 14 ps worse than this flow on the same routed top (top_signoff_4 against
# top_route_6), so the swaps aim at a 15 ps margin
set eco_setup_margin 15
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100 -max_passes 1000
eco_figures "after the swaps"

# Next faster and next slower flavour
set faster_twin {R L L SL}
set slower_twin {SL L L R}
set flavour_rank {R 0 L 1 SL 2}

# Find the cells that clock registers directly
proc eco_clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$load_master isSequential] && ![$load_master isBlock] && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves [$inst getName]
          break
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# Read the setup slack that a clock cell's registers capture and launch, and their hold slack
proc eco_leaf_slacks {inst} {
  set capture 1e9
  set launch 1e9
  set hold 1e9
  foreach out [get_pins -of_objects $inst -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
      if {![get_property $load is_register_clock]} continue
      foreach pin [get_pins -of_objects [get_cells -of_objects $load]] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
          if {[get_property $pin direction] eq "input"} {
            set capture [expr {min($capture, $slack)}]
          } else {
            set launch [expr {min($launch, $slack)}]
          }
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF"} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
  }
  return [list $capture $launch $hold]
}

proc eco_totals {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Find the buffer or clock gate that clocks a register pin
proc eco_clock_cell {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || [llength $cell] != 1} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects $cell] {
    if {![get_property $clock_pin is_register_clock]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      if {[regexp {^(BUF|ICG)} [get_property [get_lib_cells -of_objects $inst] name]]} {
        return $inst
      }
    }
  }
  return ""
}

# Time each undone move at once. In a trial on the top of top_route_8 an undone swap read
# -1000.9 ps until a later full query, so the figures are checked against those before the move.
proc eco_check_undone {wns tns hold what} {
  lassign [eco_totals] now_wns now_tns now_hold
  if {abs($now_wns - $wns) > 0.05 || abs($now_tns - $tns) > 0.5 || abs($now_hold - $hold) > 0.05} {
    error [format "eco: %s reads setup %.1f ps, TNS %.1f ps, hold %.1f ps, not %.1f, %.1f and %.1f as before" \
      $what $now_wns $now_tns $now_hold $wns $tns $hold]
  }
}

# Find the registers at the top's data ports, through logic alone
proc eco_port_registers {} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ring_clk rst_n ring_rst_n scan_en} || [string match scan_* $name]} continue
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set registers {}
  foreach {nets from to} [list $forward isInputSignal isOutputSignal $backward isOutputSignal isInputSignal] {
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm $from]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach next [$inst getITerms] {
          if {[$next $to] && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  return $pins
}

# Read port registers' clk arrivals at both corners, in ps
proc eco_port_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk slow] && [dict exists $found clk fast]} {
      dict set arrivals [get_full_name $pin] [list [expr {[dict get $found clk slow] * 1e12}] [expr {[dict get $found clk fast] * 1e12}] $pin]
    }
  }
  return $arrivals
}

# Measure port registers' farthest arrival from the means, in ps
proc eco_port_distance {arrivals} {
  global port_means
  set worst 0.0
  dict for {name item} $arrivals {
    lassign $item slow fast
    set worst [expr {max($worst, abs($slow - [lindex $port_means 0]), abs($fast - [lindex $port_means 1]))}]
  }
  return $worst
}

# List the port registers that a clock cell drives
proc eco_cell_ports {inst} {
  global port_arrivals
  set found {}
  foreach out [get_pins -of_objects $inst -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $port_arrivals $name]} {
        dict set found $name [dict get $port_arrivals $name]
      }
    }
  }
  return $found
}

# Try a clock cell's twin and keep it if the test holds. A clock cell moves only its own
# registers, so their setup and hold slack and port arrivals judge the move, with the totals.
proc eco_clock_move {inst twin test} {
  global port_arrivals eco_port_limit
  set master [get_property [get_lib_cells -of_objects $inst] name]
  lassign [eco_totals] wns tns hold
  lassign [eco_leaf_slacks $inst] capture launch local_hold
  set ports [eco_cell_ports $inst]
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  lassign [eco_totals] new_wns new_tns new_hold
  lassign [eco_leaf_slacks $inst] new_capture new_launch new_local_hold
  set after [eco_port_arrivals [lmap {name item} $ports {lindex $item 2}]]
  set distance [eco_port_distance $ports]
  set new_distance [eco_port_distance $after]
  if {$new_local_hold >= min($local_hold, 0.0) && $new_distance <= max($eco_port_limit, $distance) && [expr $test]} {
    set port_arrivals [dict merge $port_arrivals $after]
    puts [format "eco: clock %s %s to %s: setup %.1f to %.1f ps, TNS %.1f to %.1f ps, local hold %.1f to %.1f ps" \
      [get_full_name $inst] $master $twin $wns $new_wns $tns $new_tns $local_hold $new_local_hold]
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  eco_check_undone $wns $tns $hold "[get_full_name $inst] back to $master"
  return 0
}

# Hold port registers near the mean clk arrival of all registers, which the port budgets count
# from. The sign-off allows them 5% of the period (50 ps) at every corner, so a move may take them
# to 45 ps, or leave them no farther than they were. One leaf moves too few registers to shift
# the means.
set eco_port_limit 45.0
set port_arrivals [eco_port_arrivals [eco_port_registers]]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set port_means [list [expr {[dict get $clock_means slow] * 1e12}] [expr {[dict get $clock_means fast] * 1e12}]]
puts [format "eco: %d port registers; mean clk arrival %.1f ps at SS and %.1f ps at FF; %.1f ps at most from it" \
  [dict size $port_arrivals] {*}$port_means [eco_port_distance $port_arrivals]]

# Bring far port registers nearer the means
set port_moves 0
foreach name [lsort [dict keys $port_arrivals]] {
  set item [dict get $port_arrivals $name]
  if {[eco_port_distance [dict create $name $item]] <= $eco_port_limit} continue
  set inst [eco_clock_cell [lindex $item 2]]
  if {$inst eq ""} continue
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} continue
  set table [expr {[lindex $item 0] > [lindex $port_means 0] ? $faster_twin : $slower_twin}]
  if {![dict exists $table $flavour]} continue
  if {[eco_clock_move $inst ${stem}_ASAP7_75t_[dict get $table $flavour] \
    {$new_wns >= $wns && $new_distance < $distance}]} {
    incr port_moves
  }
}
puts [format "eco: %d clock cells swapped for port registers, %.1f ps at most from the means" $port_moves \
  [eco_port_distance $port_arrivals]]

# Skew the clock's last stage by threshold voltage. The register tree and the clock gate copies
# clock registers of one unit from leaves up to 50 ps apart at SS (top_route_8), and the worst
# setup paths run between such registers. A cell whose registers capture a failing path and
# launch with more slack takes its slower twin, and the opposite case its faster twin. The move
# stays if the worst setup slack is no worse and the total better.
set eco_skew_step 4.0
set leaves [eco_clock_leaves]
set skew_moves 0
set skew_tries 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach leaf $leaves {
    set inst [get_cells $leaf]
    lassign [eco_leaf_slacks $inst] capture launch
    if {$capture >= 0 && $launch >= 0} continue
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} continue
    if {$capture < 0 && $launch - $capture > 2 * $eco_skew_step && [dict exists $slower_twin $flavour]} {
      set twin ${stem}_ASAP7_75t_[dict get $slower_twin $flavour]
    } elseif {$launch < 0 && $capture - $launch > 2 * $eco_skew_step && [dict exists $faster_twin $flavour]} {
      set twin ${stem}_ASAP7_75t_[dict get $faster_twin $flavour]
    } else {
      continue
    }
    incr skew_tries
    if {[eco_clock_move $inst $twin {$new_wns >= $wns && $new_tns > $tns}]} {
      incr skew_moves
      incr moved
    }
  }
  if {!$moved} break
}
puts "eco: $skew_moves of $skew_tries clock cell swaps kept for skew, over [llength $leaves] cells that clock registers"
eco_figures "after the clock swaps"

# Walk the worst path's clock branches. On the extracted top of top_route_9 every one of the 57
# failing endpoints was launched by one register, u_replay.head_q_valid, clocked through the
# register tree 65 ps after the replay slot gates that clock its captures, and the leaf skew above
# had left the paths at -14.6 ps with every cell on them already of the fastest flavour. Each
# round takes the worst path, and tries the clock cells of its launch branch that the capture
# branch does not share, nearest the register first, with their faster twin, then those of the
# capture branch with their slower twin. A cell of any level may move, since an upper buffer
# moves all the registers below it at once. The move stays if the worst setup slack gets better,
# or stays and the total gets better, while hold at both corners keeps the walk's floor and the
# port registers below the cell stay within the budgets' limit of the means.
set eco_walk_hold_floor [expr {min([worst_slack -min], 1.0)}]

# List the clock cells from a register's clock pin up to the root
proc eco_clock_branch {pin} {
  set branch {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(BUF|ICG)} [get_property [get_lib_cells -of_objects $inst] name]]} break
    lappend branch [get_full_name $inst]
    set pin ""
    foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} break
  }
  return $branch
}

# Find a path end's register clock pin
proc eco_end_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1} {
    return ""
  }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

# List the port registers below a clock cell, through clock buffers and gates
proc eco_subtree_ports {inst} {
  global port_arrivals
  set found {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cell [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    foreach out [get_pins -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $port_arrivals $name]} {
          dict set found $name [dict get $port_arrivals $name]
        }
        set load_cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|ICG)} [get_property [get_lib_cells -of_objects $load_cell] name]]} {
          lappend cells $load_cell
        }
      }
    }
  }
  return $found
}

set walk_moves 0
set walk_tried {}
for {set round 0} {$round < 100 && [worst_slack -max] < 0} {incr round} {
  # Read the path's ends first, since the path object lapses at the first swap
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set path_start [get_property $path startpoint]
  set path_end [get_property $path endpoint]
  set path_ends "[get_full_name $path_start] to [get_full_name $path_end]"
  set start_clock [eco_end_clock_pin $path_start]
  set end_clock [eco_end_clock_pin $path_end]
  set launch_branch [expr {$start_clock ne "" ? [eco_clock_branch $start_clock] : {}}]
  set capture_branch [expr {$end_clock ne "" ? [eco_clock_branch $end_clock] : {}}]
  set candidates {}
  foreach name $launch_branch {
    if {$name ni $capture_branch} {
      lappend candidates $name $faster_twin
    }
  }
  foreach name $capture_branch {
    if {$name ni $launch_branch} {
      lappend candidates $name $slower_twin
    }
  }
  set kept 0
  foreach {name table} $candidates {
    if {[dict exists $walk_tried "$name $table"]} continue
    dict set walk_tried "$name $table" 1
    set inst [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour] || ![dict exists $table $flavour]} continue
    set twin ${stem}_ASAP7_75t_[dict get $table $flavour]
    lassign [eco_totals] wns tns hold
    set ports [eco_subtree_ports $inst]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    lassign [eco_totals] new_wns new_tns new_hold
    set after [eco_port_arrivals [lmap {port item} $ports {lindex $item 2}]]
    set distance [eco_port_distance $ports]
    set new_distance [eco_port_distance $after]
    if {($new_wns > $wns + 0.05 || ($new_wns >= $wns && $new_tns > $tns + 0.5)) && $new_hold >= $eco_walk_hold_floor \
      && $new_distance <= max($eco_port_limit, $distance)} {
      set port_arrivals [dict merge $port_arrivals $after]
      puts [format "eco: walk %s %s to %s: setup %.1f to %.1f ps, TNS %.1f to %.1f ps, hold %.1f to %.1f ps, %d port registers below" \
        $name $master $twin $wns $new_wns $tns $new_tns $hold $new_hold [dict size $ports]]
      incr walk_moves
      set kept 1
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    eco_check_undone $wns $tns $hold "$name back to $master"
  }
  if {!$kept} {
    puts "eco: walk stops at $path_ends: no clock cell of its branches helps"
    break
  }
}
puts "eco: $walk_moves clock cells swapped on the worst paths' branches"
eco_figures "after the walk"

# The walk moves clocks, so other paths may now be the worst: swap their data cells as before
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100 -max_passes 1000
eco_figures "after the second swaps"

# The resizer also takes cells of one function and another layout for twins (HB4xp67_R to BUFx4_SL
# on hold buffers, in a trial on the routed top of top_route_6). Each such cell takes the fastest
# true twin of its original instead.
set retwinned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set original [lindex [dict get $before $name] 0]
  set now [[$inst getMaster] getName]
  if {$now eq $original} continue
  regsub {_ASAP7_75t_(L|R|SL)$} $original {} base
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $now {}] eq $base} continue
  replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  incr retwinned
}
puts "eco: $retwinned cells swapped to another layout were given their own fastest twin"
eco_figures "with twins only"

# Slew: the extracted top of top_route_6 read 25 load pins over the 320 ps limit at SS, each on a
# net of one to five loads that a BUFx2_ASAP7_75t_L from placement drives over a long wire. Each
# such driver takes its SL twin, whose stronger drive sharpens the edge.
set eco_slew_limit 320
proc eco_slew_pins {} {
  global eco_slew_limit
  set pins {}
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    if {[get_property $pin slew_max] > $eco_slew_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
set slew_pins [eco_slew_pins]
set slew_swaps 0
foreach pin_name $slew_pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem]} continue
    set twin [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
    if {[llength $twin] == 0} continue
    replace_cell $inst [lindex $twin 0]
    incr slew_swaps
  }
}
puts "eco: [llength $slew_pins] pins over the slew limit before, [llength [eco_slew_pins]] after $slew_swaps drivers took their SL twin"

# Repair hold. A faster twin can break hold, and the routed top can miss hold by a picosecond
# or two before any swap (-1.1 ps at FF on top_route_7). On the worst hold path, data cells that
# the setup repair made faster go back to their masters. Otherwise the data cell with the most
# setup slack, at least 30 ps, takes its slower twin, or, where none has that room, the capture
# register's clock cell its faster twin or the launch register's its slower twin. On top_route_8
# the only miss ran from a register with little setup slack through a hold buffer of the slowest
# flavour.
set eco_hold_setup_room 30
set reverted 0
set slowed 0
set clock_moves 0
for {set round 0} {$round < 400 && [worst_slack -min] < 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  # Read the path's pins and ends first, since the path object lapses at the first change
  set path_pins [lmap ref [get_property $path points] {get_property $ref pin}]
  set ends [list [get_property $path endpoint] $faster_twin [get_property $path startpoint] $slower_twin]
  set undone 0
  set best ""
  set best_room $eco_hold_setup_room
  foreach path_pin $path_pins {
    if {[get_property $path_pin is_clock]} continue
    set inst [get_cells -quiet -of_objects $path_pin]
    if {[llength $inst] != 1} continue
    set name [get_full_name $inst]
    if {![dict exists $before $name]} continue
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set original [lindex [dict get $before $name] 0]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} continue
    regexp {_ASAP7_75t_(L|R|SL)$} $original -> original_flavour
    if {[dict get $flavour_rank $flavour] > [dict get $flavour_rank $original_flavour]} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      incr reverted
      set undone 1
      continue
    }
    if {![dict exists $slower_twin $flavour]} continue
    set room 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set room [expr {min($room, [get_property $pin slack_max])}]
    }
    if {$room > $best_room} {
      set best_room $room
      set best [list $inst ${stem}_ASAP7_75t_[dict get $slower_twin $flavour]]
    }
  }
  if {$undone} continue
  if {$best ne ""} {
    replace_cell [lindex $best 0] [lindex [get_lib_cells */[lindex $best 1]] 0]
    incr slowed
    continue
  }
  set moved 0
  foreach {pin table} $ends {
    set inst [eco_clock_cell $pin]
    if {$inst eq ""} continue
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour] || ![dict exists $table $flavour]} continue
    if {[eco_clock_move $inst ${stem}_ASAP7_75t_[dict get $table $flavour] {$new_hold > $hold && $new_wns >= $wns}]} {
      set moved 1
      break
    }
  }
  if {!$moved} break
  incr clock_moves
}
puts "eco: $reverted cells swapped back, $slowed slowed and $clock_moves clock cells swapped for hold"
eco_figures "after the hold check"

# Write the swaps: instance, master before, master after
set file [open $build/5_3_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set original [lindex [dict get $before $name] 0]
  set now [[$inst getMaster] getName]
  if {$now ne $original} {
    puts $file "$name $original $now"
    incr swapped
  }
}
close $file
puts "eco: wrote $swapped swaps to $build/5_3_swaps.txt"
flow_report 5_3_repaired
