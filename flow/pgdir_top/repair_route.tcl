# Top ECO on the routed database: threshold-voltage swaps only, chosen in a timing session
#
# The kit's L, R and SL twins of a cell have one layout: their abstracts differ only in the
# implant layer of an obstruction, so a swap keeps every pin shape and leaves every wire valid.
# This session swaps cells on setup-violating paths to faster twins, timed on the routed top's
# extracted wires (flow/pgdir_top/extract.tcl), and writes the list of swaps;
# flow/pgdir_top/apply_swaps.tcl applies it to the routed database in a session without the timer.
# In this session the resizer's swaps took 279,756 of the 3,366,579 wire entries away (a trial on
# the routed top of top_route_6), so its database is not written. Earlier repairs on the routed
# top that sized or added cells needed the detailed router again, which crashed or read over a
# million violations in its first iteration (runs top_repair_6 to top_repair_8).

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_route
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Any twin of a cell that the top already holds may take its place: the swap changes no layout,
# so the cells that the list bars from sizing (the weak *xp* cells among them) are freed here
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

# Hold: a faster twin can break hold on the paths through it, and the routed top can miss hold by
# a picosecond or two before any swap (-1.1 ps at FF on top_route_7). For the worst hold endpoint
# in turn, the swapped cells on its path go back to their original masters; where its path holds
# none, the cell on it with the most setup slack, at least 30 ps, takes its next slower twin
# (SL to L, L to R). The loop ends when hold is met or a path offers no move.
set eco_hold_setup_room 30
set slower {SL L L R}
set reverted 0
set slowed 0
for {set round 0} {$round < 400 && [worst_slack -min] < 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set undone 0
  set best ""
  set best_room $eco_hold_setup_room
  foreach ref [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $ref pin]]
    if {[llength $inst] != 1} continue
    set name [get_full_name $inst]
    if {![dict exists $before $name]} continue
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set original [lindex [dict get $before $name] 0]
    if {$master ne $original} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      incr reverted
      set undone 1
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem flavor]} continue
    set room 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set room [expr {min($room, [get_property $pin slack_max])}]
    }
    if {$room > $best_room} {
      set best_room $room
      set best [list $inst ${stem}_ASAP7_75t_[dict get $slower $flavor]]
    }
  }
  if {$undone} continue
  if {$best eq ""} break
  replace_cell [lindex $best 0] [lindex [get_lib_cells */[lindex $best 1]] 0]
  incr slowed
}
puts "eco: $slowed cells slowed for hold"
puts "eco: $reverted cells swapped back for hold"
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
