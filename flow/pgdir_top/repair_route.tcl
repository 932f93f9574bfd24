# Top timing repair on the routed database

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route
set ::clock_tree_built 1
top_load 5_route
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef

# Open an incremental global route, then time on the extracted wires. The resizer estimates
# the nets that it changes from placement. A fresh global route here (run top_repair_6) gave
# the repair trees that matched its nets, but its guides no longer matched the routed wires,
# and the detailed route then reported pins not visited on many nets and crashed
# (checkConnectivity break, then a segmentation fault).
remove_fillers
global_route -start_incremental
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
flow_report 5_3_repair_before

# Note each cell's master and place, and each net's pins
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair setup by sizing alone, then hold. The resizer builds some moves' trees from the global
# route, and the guides that the routed database keeps miss a pin of some nets: the repair
# stopped at once with RSZ-0074 on net _13633_ (found route to 2 pins, expected 3) in run
# top_repair_4 even without rebuffering and cloning, and with every move after a fresh global
# route it stopped on net7956 (found route to 1 pins, expected 5) in run top_repair_5.
repair_timing -setup -repair_tns 100 -max_passes 200 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
flow_report 5_3_repaired

# Legalize only new and resized cells. The spine stands at 85% utilization, so the rest stay
# locked where the router left them, and the repair gets no padding.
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
puts "repair: [llength $locked] cells kept in place"

# Find every net whose pins changed or whose cells moved or were resized
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  dict set touched_cells $name 1
}
set touched {}
foreach name [dict keys $touched_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# Drop their old wires
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [dict size $touched_cells] cells and [dict size $touched] nets to route again"

# Route them, bounded as the detailed route stage is
set report $build/reports/5_3_congestion.rpt
global_route -end_incremental -congestion_report_file $report
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -droute_end_iter 7 -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.rpt

# Fill every row gap
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/5_3_repair.odb
puts "flow: wrote $build/5_3_repair.odb"
