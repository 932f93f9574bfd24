# Top ring stop reset ECO on the routed database
#
# Each reset handshake of the ring stop leaves its done phase while its own reset is held, and
# holds its clear phase then. Both change one phase bit's next state only while the side's reset
# is asserted. The high bit is held low in the done phase, and the low bit is held high in the
# clear phase when the far side shows run:
#
#   D[1] = (!state[1] | state[0] | rst_n) & D_base[1]                        OA31
#   D[0] = D_base[0] | (state[1] & state[0] & !rst_n & !far[1] & !far[0])   AND5, OR2
#
# The registers' QN pins give !state[1], !far[1] and !far[0] (far is the far-phase
# synchronizer's last stage). state[1], state[0], rst_n and !rst_n are taken from the nearest
# net of the right polarity in the inverter and buffer tree of a register's QN. Only the new
# cells move in placement, and only the touched nets are routed again. Reads 5_3_repair.odb,
# writes 5_4_ring_eco.odb.

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_3_repair
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set high_cell OA31x2_ASAP7_75t_L
set term_cell AND5x1_ASAP7_75t_L
set low_cell OR2x2_ASAP7_75t_L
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

# Make one new cell, connect its pins and place it beside a register
proc eco_cell {master_name name pins register} {
  global block gates
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ring eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set box [$register getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend gates $inst
  return $inst
}

# Move a register's D pin onto a new net and return the net it left
proc eco_split_d {register name} {
  global block
  set base [eco_net $register D]
  set net [odb::dbNet_create $block $name]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $net
  return [list $base $net]
}

# Put the gates before each handshake's phase registers
set touched {}
set gates {}
foreach {side handshake reset} $handshakes {
  set high [eco_inst [format {%s.state\[1\]} $handshake]]
  set low [eco_inst [format {%s.state\[0\]} $handshake]]
  set far_high [eco_inst [format {%s.u_far_sync.stage2\[1\]} $handshake]]
  set far_low [eco_inst [format {%s.u_far_sync.stage2\[0\]} $handshake]]
  set synchronizer [eco_inst $reset.stage2]
  set high_qn [eco_net $high QN]
  set far_high_qn [eco_net $far_high QN]
  set far_low_qn [eco_net $far_low QN]
  lassign [eco_nearest [eco_net $high QN] 1 $high] high_true high_distance
  lassign [eco_nearest [eco_net $low QN] 1 $high] low_true low_distance
  lassign [eco_nearest [eco_net $synchronizer QN] 1 $high] reset_n reset_distance
  lassign [eco_nearest [eco_net $synchronizer QN] 0 $low] in_reset in_reset_distance

  # High bit: held low in DONE while the reset is asserted
  lassign [eco_split_d $high ring_eco_${side}_phase1_d] high_base high_d
  eco_cell $high_cell ring_eco_${side}_phase1 [list Y $high_d A1 $high_qn A2 $low_true A3 $reset_n B1 $high_base] $high

  # Low bit: held high in CLEAR while the reset is asserted and the far side shows RUN
  lassign [eco_split_d $low ring_eco_${side}_phase0_d] low_base low_d
  set term [odb::dbNet_create $block ring_eco_${side}_clear_hold]
  eco_cell $term_cell ring_eco_${side}_clear_term [list Y $term A $high_true B $low_true C $in_reset D $far_high_qn E $far_low_qn] $low
  eco_cell $low_cell ring_eco_${side}_phase0 [list Y $low_d A $low_base B $term] $low

  eco_note "$side: OA31 before [$high getName]/D, AND5 and OR2 before [$low getName]/D"
  eco_note "  !state\[1\] [$high_qn getName], !far\[1\] [$far_high_qn getName], !far\[0\] [$far_low_qn getName] (QN pins)"
  eco_note [format "  state\[1\] %s (driver %.1f um away), state\[0\] %s (%.1f um)" [$high_true getName] $high_distance \
    [$low_true getName] $low_distance]
  eco_note [format "  rst_n %s (%.1f um), !rst_n %s (%.1f um) of %s" [$reset_n getName] $reset_distance \
    [$in_reset getName] $in_reset_distance $reset]
  eco_note "  base next states [$high_base getName] and [$low_base getName]"
  foreach net [list $high_base $low_base $high_qn $high_true $low_true $reset_n $in_reset $far_high_qn $far_low_qn] {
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
