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

# Free the kit's delay cells, which the list above bars with every *xp* cell. The resizer
# reads its buffer list once a session, so they are freed before any repair. One HB4xp67
# gives about 2.6 times the delay of a BUFx2 at FF: with BUFx2 alone, input hold took 3,004
# buffers within 20 um of the west edge and the global route overflowed there.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The crossings between clk and ring_clk read hold 21 ps worse after routing than here, at FF
# (-11.5 ps at the ring stop's Gray pointer synchronizers, run top_signoff_2). In this session
# only, they get 30 ps of hold uncertainty in place of the constraints' 8.
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 30 -from [get_clocks ring_clk] -to [get_clocks clk]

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
