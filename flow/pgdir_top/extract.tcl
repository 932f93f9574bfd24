# Extraction of the routed top for the ECO stage, in a session of its own: extraction drops the
# router's patches from the database in memory, so the ECO reads the routed database afresh.
# Run twice: on the database with its stacks cleared and wires edited (flow/pgdir_top/stack_eco.tcl
# and flow/pgdir_top/wire_eco.py) for the slew ECO (flow/pgdir_top/slew_eco.tcl), and on the
# slew ECO's database for the threshold-voltage ECO.

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
set spef $build/$::env(EXTRACT_SPEF)
top_load $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "flow: wrote $spef of $stage"
