# Top first global route

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) global_route
top_load 3_place

# Route signals on M2 to M7 with the platform's adjustment of 0.25. Routed with no adjustment,
# the global route showed no overflow where the detailed route then stalled.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set report $build/reports/4_congestion.rpt
file delete -force $report
global_route -congestion_iterations 15 -congestion_report_file $report -allow_congestion -verbose

# Count the overflowing gcells in the spine and outside it
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_edges {}
foreach row [$block getRows] {
  lappend row_edges [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set spine_bottom [expr {[tcl::mathfunc::min {*}$row_edges] / double($dbu)}]
set spine_top [expr {[tcl::mathfunc::max {*}$row_edges] / double($dbu)}]
set in_spine 0
set outside 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
    if {$y1 > $spine_bottom && $y0 < $spine_top} {
      incr in_spine
    } else {
      incr outside
    }
  }
  close $file
}
puts "groute: $in_spine overflowing gcells in the spine, $outside outside it"

# Time with global route parasitics
estimate_parasitics -global_routing
flow_save 4_groute
