# Top global route and repair

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route

set ::clock_tree_built 1
top_load 4_cts

# Route signals on M2 to M7 with the platform's adjustment of 0.25. Routed with no adjustment,
# the global route showed no overflow where the detailed route then stalled.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use $dont_use_cells

# Free the kit's delay cells, which the list above bars with every *xp* cell. The resizer
# reads its buffer list once a session, so they are freed before any repair. One HB4xp67
# gives about 2.6 times the delay of a BUFx2 at FF: with BUFx2 alone, input hold took 3,004
# buffers within 20 um of the west edge and the global route overflowed there.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_placement_padding -global -left 1 -right 1
set_wire_rc -clock -layer M5

# Only the trunk keeps a non-default rule. The trunk's last nets, from each tap buffer to its
# two slice clock pins, are routed without the trunk's double width and spacing: a slice pin is
# one 24 nm M5 track on the slice's edge, inside the abstract's obstruction, and its gcell lies
# wholly under that obstruction. With the rule, the global route could enter it on no track,
# and each tap net and the slices' rst_n pins beside it kept one overflow that no iteration
# removed (39 overflow after 3 iterations with the rule, 32 without it; without it the overflow
# was gone after 27 of 30 iterations). The tree builder's own rules on the register tree's upper
# nets go too: where the route stays congested it takes a rule off one net and starts its
# iterations again, and after a timing repair the incremental route did that for over 30
# minutes without converging.
set kept_rules 0
set dropped_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[string match clk_trunk_* [$net getName]] && ![string match clk_trunk_tap_* [$net getName]]} {
    incr kept_rules
    continue
  }
  $net setNonDefaultRule NULL
  incr dropped_rules
}
puts "route: $kept_rules trunk nets keep their rule, $dropped_rules nets routed without one"

# Global route
pin_access
set report $build/reports/5_1_congestion.rpt
file delete -force $report
global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose
estimate_parasitics -global_routing
flow_report 5_1_route_before_repair
if {[file exists $report] && [file size $report] > 0} {
  write_db $build/5_1_congested.odb
  error "route: global route left overflow, see $report"
}

# Repair slew and capacitance on routed wires, with a margin: the global route's parasitics read
# 4 slews over the limit where the extracted top had 105 pins over 320 ps at SS, worst 424.5 ps on
# the scan enable's clock gate pins in the passing bus (run top_signoff_2)
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup, then hold, on global-route parasitics. The router takes the clock leaves as
# signal nets onto M2 and M3, and long signal nets read slower than the placement estimate
# (setup -105.4 ps and hold -26.2 ps here against -0.3 and +6.2 after the tree, run top_grt_4).
# The global route's parasitics are written out and read back as fixed parasitics, and the
# resizer estimates the nets that it changes from placement. With the global route as its
# source it routed each changed net again as it went, and its setup repair had not ended its
# first 1,500 moves after 40 minutes; this way a round takes minutes. The changed nets are
# routed at the end of each round, in one incremental route opened before the repair.
#
# The placement estimate of a changed net is far more optimistic than its global route: in one
# round the resizer saw setup go from -97.1 to +20.1 ps, and the global route of the result
# read -91.9 (run top_grt_5). Each round therefore starts from the global route of the last,
# and the rounds stop when a round gains less than a picosecond. Hold buffers sized at the tree
# stage that stand on setup-violating paths with hold to spare are trimmed first in each round
# (flow/pgdir_top/hold_trim.tcl).
source flow/pgdir_top/hold_trim.tcl
source flow/pgdir_top/slice_hold.tcl
set slice_capture_pins [top_slice_capture_margin 20]
# The extracted top reads setup 30 to 55 ps worse than its global route on the same paths
# (u_replay.slot_key[623]: -27.9 ps on the global route of run top_grt_8, -81.3 extracted in
# top_route_6), so the rounds repair to a 50 ps margin
set route_setup_margin 50
set route_hold_margin 10
set route_rounds 4
set route_spef $build/5_1_grt_estimate.spef
proc route_read_estimate {route_spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set spef [file rootname $route_spef]_$corner.spef
    if {![file exists $spef]} {
      set spef $route_spef
    }
    read_spef -corner $corner $spef
  }
}
set last_wns ""
for {set round 1} {$round <= $route_rounds} {incr round} {
  file delete {*}[glob -nocomplain [file rootname $route_spef]*]
  estimate_parasitics -global_routing -spef_file $route_spef
  set route_spefs [lsort [glob -nocomplain [file rootname $route_spef]*]]
  global_route -start_incremental
  route_read_estimate $route_spef
  set wns [worst_slack -max]
  puts "route: round $round starts at setup [format %.1f $wns] ps, hold [format %.1f [worst_slack -min]] ps on the global route"
  if {$last_wns ne "" && $wns < $last_wns + 1.0} {
    global_route -end_incremental
    file delete {*}$route_spefs
    puts "route: round $round gained less than 1 ps on the last; rounds end"
    break
  }
  set last_wns $wns
  trim_hold_buffers $route_hold_margin
  # A swapped cell leaves the parasitics in a state that the resizer refuses (EST-0104): read
  # them again, before the removal of spare hold buffers and after it
  route_read_estimate $route_spef
  if {[remove_spare_hold_buffers $route_hold_margin $route_setup_margin]} {
    route_read_estimate $route_spef
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 200
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_incremental_congestion.rpt
  file delete {*}$route_spefs
}

# Settle round. The last round's buffers and hold buffers were judged on placement estimates, and
# the global route of the result read 80 ps worse than that round's start (-42.9 to -122.7 ps,
# run top_grt_8: four hold buffers on req1_data[51] with 155 and 185 ps slews). This round reads
# the last round's own global route, repairs slew and capacitance again, trims the hold buffers,
# and repairs setup by sizing and pin swaps alone: those keep every net and its route, so the
# fixed global-route parasitics still hold for the result. Hold repair comes last.
estimate_parasitics -global_routing -spef_file $route_spef
set route_spefs [lsort [glob -nocomplain [file rootname $route_spef]*]]
global_route -start_incremental
route_read_estimate $route_spef
puts "route: settle round starts at setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on the global route"
repair_design -slew_margin 30 -cap_margin 20
route_read_estimate $route_spef
trim_hold_buffers $route_hold_margin
route_read_estimate $route_spef
repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_passes 200
# The sizing above may size a driver down: in top_grt_11 two BUFx2 placement buffers were left
# driving 29 fF of wire each (net6691 over 108 um, net7845 over 72 um) at 322 and 288 ps of
# slew on the global route, and 331 and 335 ps extracted, over the 320 ps limit. Repair slew
# and capacitance once more before the hold repair; the few nets that this buffers are routed
# by the incremental global route below.
repair_design -slew_margin 30 -cap_margin 20
route_read_estimate $route_spef
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_incremental_congestion.rpt
file delete {*}$route_spefs

# The slice capture registers' extra margin was for the repair only
set_clock_uncertainty -hold 8 $slice_capture_pins
check_placement -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1
flow_save 5_1_grt
