# Top hold repair in shift

# The ring stop's paths between clk and ring_clk are timed only in shift, where the tester drives
# both clocks in phase, so the func repair never sees them. A session reads its constraints once
# after the tree, so shift has a session of its own.
source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) clock
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
set stage 4_cts
top_load $stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold at both corners, then legalize
set hold_margin 10
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
flow_save $stage
