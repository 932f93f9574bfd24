# Extraction of the routed top, its stacks cleared and wires edited (flow/pgdir_top/stack_eco.tcl and
# flow/pgdir_top/wire_eco.py), for the ECO stage, in a session of its own: extraction drops the
# router's patches from the database in memory, so the ECO reads the routed database afresh

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_2_wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
puts "flow: wrote $build/5_route.spef"
