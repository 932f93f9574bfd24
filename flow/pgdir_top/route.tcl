# Top global route and repair

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route

# Hold margin for the repair after global route
set route_hold_margin 20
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

# Repair setup, then hold. Global-route parasitics read hold better than the extracted ones, so
# the margin here is wider than after the tree.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1
flow_save 5_1_grt
