# Top final stage

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) final
set ::clock_tree_built 1
# The final database is the routed top after its threshold-voltage ECO
# (flow/pgdir_top/repair_route.tcl) and the ring stop's reset ECO (flow/pgdir_top/ring_eco.tcl)
top_load 5_4_ring_eco

# List the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# Rename each net that has the name of an instance. insert_buffer appends one number to
# both names that the clock stage gives it, and a netlist reader refuses a cell and a wire
# of one name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: renamed $renamed nets that had an instance's name"

# Write the database, DEF and netlist before extraction, which drops the router's patches
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical $build/6_final.v
puts "flow: wrote $build/6_final.odb, .def and .v"

# Extract with the kit's rules, which hold one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "flow: wrote $build/6_final.spef"

# Time both corners on the extracted wires
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
utl::redirectFileBegin $build/reports/6_final_clock.rpt
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
utl::redirectFileEnd
flow_report 6_final
