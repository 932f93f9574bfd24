# Top slew ECO on the routed database: repeaters on long nets
#
# Placement's repair leaves some BUFx2 drivers on nets of about 100 um, and the route stage's
# repairs, which estimate those nets from placement, do not see them over the limit. On the
# extracted top of route pass 9 two such nets read 452.9 and 322.2 ps at their load at SS (limit
# 320 ps), with their drivers at the SL twin already and over 150 ps of hold and 550 ps of setup
# slack. The threshold-voltage swaps of the repair stage cannot reach that, so each such net is
# cut by repeaters here and routed again on top of the others.
#
# Reads the database after the stack and wire edits and its extraction (5_2_wires.spef), in a
# session of its own, since extraction in the same session would drop the router's patches.
# Writes 5_2_slew.odb, which the stage's second extraction and the threshold-voltage ECO read.

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_2_wires
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_wires.spef
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# A net is cut when one of its data input pins reads over the limit at SS and its driver lies
# more than 60 um from its farthest load: shorter nets are left to the repair stage's twins. One
# repeater per 80 um of span, spaced evenly on the line from the driver to the loads' centre.
set slew_limit 320
set slew_min_span 60.0
set slew_segment 80.0
set repeater_cell BUFx4_ASAP7_75t_SL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc slew_centre {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set report [open $build/reports/5_2_slew.txt w]
proc slew_note {line} {
  global report
  puts $report $line
  puts "slew eco: $line"
  flush $report
}
set over {}
foreach pin [get_pins -hierarchical -filter "direction==input" *] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    dict lappend over $net [list [get_full_name $pin] $slew]
  }
}
slew_note "input pins over $slew_limit ps at SS on the extracted route: [llength [concat {*}[dict values $over]]] in [dict size $over] nets"

# Macros and slices, where no repeater can stand
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set cuts {}
dict for {name pins} $over {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    slew_note "  $name: left (not a net between cells) [join $pins { }]"
    continue
  }
  lassign [slew_centre $driver] dx dy
  set span 0.0
  set cx 0.0
  set cy 0.0
  foreach load $loads {
    lassign [slew_centre $load] lx ly
    set span [expr {max($span, abs($lx - $dx) + abs($ly - $dy))}]
    set cx [expr {$cx + $lx / [llength $loads]}]
    set cy [expr {$cy + $ly / [llength $loads]}]
  }
  set driver_name "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
  if {$span <= $slew_min_span} {
    slew_note [format "  %s: left, span %.1f um, driver %s: %s" $name $span $driver_name $pins]
    continue
  }
  set count [expr {int(ceil($span / $slew_segment)) - 1}]
  # Each repeater goes on the net's own route: at the centre of the guide box, outside every
  # macro and slice, whose Manhattan distances to the driver and to the loads' centre come
  # nearest to the wanted share (k of count + 1)
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inside 0
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1
      if {$gx >= $x0 && $gx <= $x1 && $gy >= $y0 && $gy <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend guides [list $gx $gy]
    }
  }
  slew_note [format "  %s: %d repeaters, span %.1f um, driver %s at %.1f %.1f, %d loads at %.1f %.1f: %s" \
    $name $count $span $driver_name $dx $dy [llength $loads] $cx $cy $pins]
  set places {}
  for {set k $count} {$k >= 1} {incr k -1} {
    set best ""
    set best_error 1e9
    foreach point $guides {
      lassign $point gx gy
      set to_driver [expr {abs($gx - $dx) + abs($gy - $dy)}]
      set to_loads [expr {abs($gx - $cx) + abs($gy - $cy)}]
      set error [expr {abs($to_driver * ($count + 1 - $k) - $to_loads * $k)}]
      if {$error < $best_error} {
        set best_error $error
        set best $point
      }
    }
    if {$best eq ""} {
      error "slew eco: net $name has no guide outside the macros"
    }
    lappend places $best
  }
  lappend cuts [list $name $places]
}
if {[llength $cuts] == 0} {
  error "slew eco: no net to cut; the stage expects the nets that the extracted route reads over the limit"
}

# Only the repeaters move in placement: every other cell is locked around it
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
set repeaters {}
set index 0
foreach cut $cuts {
  lassign $cut name places
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  # The repeater nearest the loads goes in first; each next one splits the driver's side again
  foreach place $places {
    insert_buffer -buffer_cell $repeater_cell -net $name -location $place \
      -buffer_name slew_rep_$index -net_name slew_net_$index
    incr index
    foreach inst [$block getInsts] {
      if {![dict exists $statuses [$inst getName]] && [$inst getName] ni [dict keys $repeaters]} {
        dict set repeaters [$inst getName] $place
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
dict for {name place} $repeaters {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets "[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
  }
  slew_note [format "  %s %s placed at %.3f %.3f (asked %.1f %.1f), %s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] {*}$place [join $nets {, }]]
}
set congestion $build/reports/5_2_slew_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "slew eco: the incremental global route left overflow, see $congestion"
}
check_placement -verbose

# Route the cut nets on top of the others, bounded as the stage's first route is. The router
# can stop on a pin of an untouched net with no access point (DRT-1231) where that net's wire
# meets the pin; each such net's wire is then taken up too, and routed again on its own guides.
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/5_2_slew_drc.rpt -droute_end_iter 7 \
    -drc_report_iter_step 1 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 8} {
    error "slew eco: the route stopped in attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slew eco: no net on pin $pin that the router named"
    }
    set net [$iterm getNet]
    if {[llength [$net getGuides]] == 0} {
      error "slew eco: net [$net getName] at pin $pin has no guides to route on"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    slew_note "  attempt $attempt stopped at pin $pin without access point: net [$net getName] routed again"
  }
}
slew_note "route attempts: $attempt; untouched nets routed again: [llength $rerouted]"
check_antennas -report_file $build/reports/5_2_slew_antennas.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

# The router's markers: the stage fails on any, since no later stage routes again
set markers 0
set drc [open $build/reports/5_2_slew_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
slew_note "router markers after the route: $markers"
close $report
if {$markers > 0} {
  write_db $build/5_2_slew_markers.odb
  error "slew eco: the route left $markers markers, see $build/reports/5_2_slew_drc.rpt and 5_2_slew_markers.odb"
}
write_db $build/5_2_slew.odb
puts "flow: wrote $build/5_2_slew.odb"
