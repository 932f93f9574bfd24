# Routing stage

source flow/lib/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
flow_load 4_cts

# Routing layers and cells the repair may use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells
set_placement_padding -global -left 1 -right 1

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report 5_1_route_before_repair

# Repair slew and capacitance on routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup, then hold. Global-route parasitics read hold 10 to 13 ps better than the
# extracted ones, so the margin here is 15 ps wider than after the tree.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
flow_report 5_1_grt

# Check antennas on the global routes. The kit's LEF states no antenna rules, so nothing is
# found and no diode is needed.
check_antennas -report_file $build/reports/5_1_antennas.rpt

# Detailed route
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Fill every row gap
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/5_route.odb
puts "flow: wrote $build/5_route.odb"
