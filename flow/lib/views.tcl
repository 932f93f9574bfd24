# Hand-off views of a block

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

# Load one corner only. With several corners in one session the fast view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2\[12\]*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/$stage.odb

# Read the constraints with no driving cell on clk. write_timing_model counts that driver
# into every arc (about 25 ps), which the top would read as hold margin that flat timing lacks.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  view_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}

# Leave scan_en free, as the flow does, so that the view keeps the scan arcs that the top's
# chains pass through
set ::env(SIGNOFF_MODE) func
set ::env(FLOW_STAGE) views
flow_read_constraints
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# Read the extracted parasitics, or estimate them from placement
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  puts "views: $stage with extracted parasitics"
} else {
  estimate_parasitics -placement
  puts "views: $stage with parasitics estimated from placement"
}

# Keep the tree's insertion delay in the arcs but no source latency
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the registers' mean clock latency, which the level above balances its own tree to
set latency [mean_clock_arrival clk]
set file [open $views/${design}_$corner.latency w]
puts $file [format "%.1f" $latency]
close $file
puts [format "views: mean register clock latency %.1f ps" $latency]

# Write the timing model of this corner without the OCV derate. The level above derates the
# block's arcs again, so a derated model would count the block's variation twice.
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract and netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: wrote $views/$design.v"
}
