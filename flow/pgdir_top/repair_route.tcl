# Top ECO on the routed database: trim the hold buffers that stand on setup-violating paths
#
# Not in the chain to the final database. On the final commit's routed top the trim took setup
# from -158.9 to -120.4 ps on extracted wires (32 buffers swapped, 56 nets to route again), and
# the detailed route then read 1,177,660 violations at 30% of its first iteration and was
# stopped (run top_repair_8).

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_route
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Time on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
flow_report 5_3_repair_before

# The last round of the global route's repair can stack hold buffers on an input port's path
# after that round's trim: four on req1_data[51] in the final commit's global route (run
# top_grt_8), which read setup -122.7 ps there. The trim swaps them here on extracted wires. Wider repairs on the
# routed database (sizing hundreds of cells) left thousands of nets for the router, whose
# incremental run then crashed (runs top_repair_6 and top_repair_7); this one changes only
# hold buffers, and routes only their two nets each.
source flow/pgdir_top/hold_trim.tcl
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
trim_hold_buffers 5
flow_report 5_3_repaired

# Legalize the swapped cells only
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net of a swapped or moved cell and route them again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "repair: $changed cells swapped or moved, [dict size $touched] nets to route again"
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -droute_end_iter 4 -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.rpt

# Fill every row gap
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/5_3_repair.odb
puts "flow: wrote $build/5_3_repair.odb"
