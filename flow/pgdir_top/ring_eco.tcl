# Top ring stop reset ECO on the routed database
#
# The ring stop's reset handshake leaves its done phase while its own reset is held. In each
# handshake only the high phase bit changes: its next state is held low in the done phase
# while the side's reset is asserted. One OA31 before the register's data pin does that:
#
#   D = (!state[1] | state[0] | rst_n) & D_base
#
# The register's own QN gives !state[1]. state[0] and rst_n are taken from the nearest net of
# the right polarity in the inverter and buffer tree of state[0]'s QN and of the reset
# synchronizer's QN. Only the new cells move in placement, and only the touched nets are routed
# again. Reads 5_3_repair.odb, writes 5_4_ring_eco.odb.

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_3_repair
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set gate_cell OA31x2_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set handshakes {
  core u_ring_stop.u_core_handshake u_core_reset
  ring u_ring_stop.u_ring_handshake u_ring_reset
}

set report [open $build/reports/5_4_ring_eco.txt w]
proc eco_note {line} {
  global report
  puts $report $line
  puts "ring eco: $line"
  flush $report
}

# Find the one register whose name begins with a prefix (the database keeps the bit index's
# brackets escaped)
proc eco_inst {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ring eco: [llength $found] instances begin with $prefix"
  }
  return [lindex $found 0]
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ring eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# List the nets of one signal through buffers and inverters, each with its polarity
proc eco_tree {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [list [$output getNet] [expr {$inverted ^ $flip}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# Pick the net of the wanted polarity whose driver lies nearest the register
proc eco_nearest {root inverted target} {
  lassign [eco_centre $target] tx ty
  set best ""
  set best_distance 1e9
  foreach entry [eco_tree $root] {
    lassign $entry net polarity
    if {$polarity != $inverted} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [eco_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $tx) + abs($dy - $ty)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ring eco: no net of polarity $inverted below [$root getName]"
  }
  return [list $best $best_distance]
}

# Only the new gates move in placement: every other cell is locked around it
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# Put the gate before each handshake's high phase register
set master [[ord::get_db] findMaster $gate_cell]
if {$master eq "NULL"} {
  error "ring eco: no master $gate_cell"
}
set touched {}
set gates {}
foreach {side handshake reset} $handshakes {
  set high [eco_inst [format {%s.state\[1\]} $handshake]]
  set low [eco_inst [format {%s.state\[0\]} $handshake]]
  set synchronizer [eco_inst $reset.stage2]
  set base_d [eco_net $high D]
  set high_qn [eco_net $high QN]
  lassign [eco_nearest [eco_net $low QN] 1 $high] low_true low_distance
  lassign [eco_nearest [eco_net $synchronizer QN] 1 $high] reset_n reset_distance

  set gate [odb::dbInst_create $block $master ring_eco_${side}_phase]
  set gate_net [odb::dbNet_create $block ring_eco_${side}_phase_d]
  [$high findITerm D] disconnect
  [$high findITerm D] connect $gate_net
  [$gate findITerm Y] connect $gate_net
  [$gate findITerm A1] connect $high_qn
  [$gate findITerm A2] connect $low_true
  [$gate findITerm A3] connect $reset_n
  [$gate findITerm B1] connect $base_d
  set box [$high getBBox]
  $gate setLocation [$box xMax] [$box yMin]
  $gate setPlacementStatus PLACED
  lappend gates $gate

  eco_note "$side: [$gate getName] $gate_cell before [$high getName]/D"
  eco_note "  A1 [$high_qn getName] (QN of [$high getName])"
  eco_note [format "  A2 %s (state\[0\], driver %.1f um away)" [$low_true getName] $low_distance]
  eco_note [format "  A3 %s (rst_n of %s, driver %.1f um away)" [$reset_n getName] $reset $reset_distance]
  eco_note "  B1 [$base_d getName] (the base next state), Y [$gate_net getName]"
  foreach net [list $base_d $high_qn $low_true $reset_n] {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
global_connect

# Take up the wires of the nets that gained or lost a pin
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_note "nets routed again: [join [lmap net $touched {$net getName}] { }]"

# Legalize the gates, then restore the other cells' status
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
foreach gate $gates {
  lassign [eco_centre $gate] x y
  eco_note [format "  %s placed at %.3f %.3f" [$gate getName] $x $y]
}
set congestion $build/reports/5_4_ring_eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "ring eco: the incremental global route left overflow, see $congestion"
}
check_placement -verbose

# Route the touched nets on top of the others. The router can stop on a pin of an untouched
# net with no access point (DRT-1231); each such net's wire is then taken up too, and routed
# again on its own guides.
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/5_4_ring_eco_drc.rpt -droute_end_iter 7 \
    -drc_report_iter_step 1 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 8} {
    error "ring eco: the route stopped in attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ring eco: no net on pin $pin that the router named"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    eco_note "  attempt $attempt stopped at pin $pin without access point: net [$net getName] routed again"
  }
}
eco_note "route attempts: $attempt; untouched nets routed again: [llength $rerouted]"
check_antennas -report_file $build/reports/5_4_ring_eco_antennas.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

# Fail on any router marker, since no later stage routes again
set markers 0
set drc [open $build/reports/5_4_ring_eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
eco_note "router markers after the route: $markers"
close $report
if {$markers > 0} {
  write_db $build/5_4_ring_eco_markers.odb
  error "ring eco: the route left $markers markers, see $build/reports/5_4_ring_eco_drc.rpt"
}
write_db $build/5_4_ring_eco.odb
puts "flow: wrote $build/5_4_ring_eco.odb"
