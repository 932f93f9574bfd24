# Clock tree stage

source flow/lib/common.tcl
source flow/lib/balance.tcl
source flow/$design/clock.tcl
set ::env(FLOW_STAGE) clock
flow_load 3_place

# Estimate clock wires on M5
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Routing layers and cells the tree and repair may use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
clock_wire_rc

# Build the tree with the arrays off it
clock_before_tree
clock_build_tree

# Bring the gated branches level with the latest one
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1
balance_clock_gates $clock_delay_buffer $clock_balance_tolerance 12

# Hang the arrays ahead of the registers
clock_after_tree
detailed_placement

# Reload the constraints so that port budgets count from the built tree
set ::clock_tree_built 1
flow_read_constraints
clock_wire_rc
estimate_parasitics -placement
report_clock_skew -digits 1
flow_report 4_1_tree

# Repair setup, then hold at both corners with a margin for flat timing. The limit on hold
# buffers stays at 40% of the cells, twice the default, because the arrays' inputs need 50 ps
# of hold at every corner.
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
utl::redirectFileBegin $build/reports/4_cts_clock.rpt
report_clock_skew -digits 1
report_clock_min_period
report_check_types -max_slew -max_capacitance -violators -digits 1
utl::redirectFileEnd
flow_save 4_cts
