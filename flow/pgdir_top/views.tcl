# Top hand-off views

source flow/lib/common.tcl
source flow/pgdir_top/layout.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
if {[info exists ::env(VIEWS_OUT)]} {
  set views $::env(VIEWS_OUT)
}
file mkdir $views

# Load one corner only, the slices by their view of the same corner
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
read_lef $slice_lef
read_liberty $slice_views/pgdir_slice_$corner.lib
read_db $build/6_final.odb

# Read the constraints with no driving cell on the clocks, which write_timing_model would count
# into every arc
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend ports $port
    }
  }
  view_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(FLOW_STAGE) views
flow_read_constraints
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
read_spef $build/6_final.spef
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model of this corner without the OCV derate
set latency [mean_clock_arrival clk]
set file [open $views/${design}_$corner.latency w]
puts $file [format "%.1f" $latency]
close $file
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract and netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: wrote $views/$design.lef and $views/$design.v"
}
