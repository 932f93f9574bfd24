# Top detailed route and fill

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) route

# Filler cells of every threshold flavour
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set ::clock_tree_built 1
top_load 5_1_grt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Bound the detailed route at its eight first iterations, 0 to 7. The ninth, the first on
# stubborn tiles, grew to 46 GB at 40% with twelve threads, in two runs, and was killed. The
# last violations go to the repair stage's route.
set detail_route_iterations 7
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log \
  -droute_end_iter $detail_route_iterations -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Fill every row gap. The placement blockages (the strips beside the edge pins and the clock taps)
# go first: the filler placement leaves them empty, and each empty strip cuts a row's n-well into
# an island with no tap (56 of them in run top_signoff_2, between x 218.0 and 226.3 um).
set blockages [[ord::get_db_block] getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "route: [llength $blockages] placement blockages removed before fill"
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/5_route.odb
puts "flow: wrote $build/5_route.odb"
