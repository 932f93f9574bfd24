# Flow library

set design $::env(DESIGN)
set build build/$design
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/setup.tcl
file mkdir $build/reports

# Pin the thread count so that runs repeat exactly
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# Read technology, cells and macros
proc flow_read_libraries {} {
  global platform macros vt_list
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt $vt_list {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2\[12\]*.lib*] {
        read_liberty -corner $corner $lib
      }
    }

    # The macros have a typical view only, which serves both corners
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Read the block's constraints as the flow sees them
proc flow_read_constraints {} {
  global design platform
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  source $platform/setRC.tcl
  read_sdc flow/constraints/$design.sdc
}

# Load a stage database with its libraries and constraints
proc flow_load {stage} {
  global build
  flow_read_libraries
  read_db $build/$stage.odb
  flow_read_constraints
}

# Write timing and area reports for a stage
proc flow_report {stage} {
  global build
  set report $build/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set area 0.0
  set cells 0
  set flavors {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [expr {$area / double($dbu * $dbu)}]
  set slvt [expr {100.0 * [dict get $flavors SL] / max($cells, 1)}]
  set line [format "%s,%.1f,%.1f,%.1f,%.1f,%d,%.1f" $stage [expr {$wns * 1e12}] [expr {$tns * 1e12}] \
    [expr {$hold * 1e12}] $area $cells $slvt]
  puts "flow: $stage wns,tns,hold (ps), cell area (um2), cells, SLVT (%): $line"
  puts "flow: $stage cells by flavor $flavors"
  set file [open $build/reports/$stage.metrics w]
  puts $file $line
  close $file
}

# Save a stage database and its reports
proc flow_save {stage} {
  global build
  global_connect
  flow_report $stage
  write_db $build/$stage.odb
  puts "flow: wrote $build/$stage.odb"
}
