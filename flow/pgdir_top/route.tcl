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

# The trunk's last nets, from each tap buffer to its two slice clock pins, are routed without the
# trunk's double width and spacing. A slice pin is one 24 nm M5 track on the slice's edge, inside
# the abstract's obstruction, and its gcell lies wholly under that obstruction: with the rule,
# the global route could enter it on no track, and each tap net and the slices' rst_n pins
# beside it kept one overflow that no iteration removed (39 overflow after 3 iterations with
# the rule, 32 without it; without it the overflow was gone after 27 of 30 iterations).
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_tap_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "route: [$net getName] routed without the trunk's rule"
  }
}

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

# Repair slew and capacitance on routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup and hold are repaired on the routed database with extracted parasitics, not here. On
# global-route parasitics the clock leaves, which the router takes as signal nets onto M2 and
# M3, read up to 50 ps slower than the tree's M5 estimate, so setup read -222.7 ps and hold
# -53.6 ps where the tree had left -6.6 ps and +10.0 ps. Repaired here, 956 resized cells and
# the hold buffers moved the spine's cells 37,232 um in all at 85% utilization, and the
# incremental route then no longer converged.
check_placement -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1
flow_save 5_1_grt
