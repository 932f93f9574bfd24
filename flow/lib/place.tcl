# Placement stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$design/place.tcl
set ::env(FLOW_STAGE) place
flow_load 2_floorplan

# Routing layers and cells the repair may use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells

# Run the block's own steps before global placement
place_before_global

# Global placement with timing at the slow corner
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
flow_report 3_1_global

# Stitch scan chains by location
scan_stitch_chains $scan_chains $scan_last_avoid $build/reports/scan_chains.txt

# Run the block's own steps after global placement, such as spares
place_after_global

# Repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, repair setup, legalize again
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
utl::redirectFileBegin $build/reports/3_place_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd
flow_save 3_place
