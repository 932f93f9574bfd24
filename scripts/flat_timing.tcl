# Flat timing across both levels

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Record a failure and go on
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL $message"
}

# Stop at once on an input that is missing or broken
proc stop {message} {
  fail $message
  puts "flat_timing: stopped with [llength $::failures] failures"
  exit 1
}

# Take the corner and mode of this session
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set session "$corner $mode"
set start_time [clock seconds]
proc progress {message} {
  puts [format "flat_timing: %s: %s (%d s)" $::session $message [expr {[clock seconds] - $::start_time}]]
}

# Check the inputs
set slice_netlist [setting FLAT_SLICE_NETLIST build/pgdir_slice/6_final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/pgdir_slice/6_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/pgdir_top/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/pgdir_top/6_final.spef]
set without_top_spef [setting FLAT_WITHOUT_TOP_SPEF 0]
foreach file [list $slice_netlist $slice_spef $top_netlist] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {![file readable $top_spef]} {
  if {!$without_top_spef} {
    stop "cannot read the top parasitics $top_spef"
  }
  set top_spef ""
}
puts "flat_timing: $session: slice $slice_netlist with $slice_spef"
puts "flat_timing: $session: top $top_netlist with [expr {$top_spef eq "" ? "no parasitics" : $top_spef}]"

# Read the cell libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7

# Give sta the command name that the kit's suppression file uses
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2\[12\]*.lib*]
  if {![llength $libraries]} {
    stop "no $vt cell libraries for $process"
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# Read the arrays' typical view, which serves both corners as in each level's own flow
set arrays {fakeram_256x64 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64}
foreach array $arrays {
  read_liberty $platform/lib/NLDM/$array.lib
}
progress "read the $process libraries"

# Link the top with the four slices
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes pgdir_top} linked] || !$linked} {
  stop "pgdir_top does not link, see the messages above"
}
set slice_names {u_slice_nw u_slice_ne u_slice_se u_slice_sw}
foreach name $slice_names {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    stop "$name is not linked to the slice netlist"
  }
}
progress "linked pgdir_top"

# Read the parasitics, each slice's under its instance path
if {$top_spef ne ""} {
  if {[catch {read_spef $top_spef} message]} {
    stop "cannot read $top_spef: $message"
  }
} else {
  puts "flat_timing: $session: no top SPEF read and nothing estimated, so every top net times without wires"
}
foreach name $slice_names {
  if {[catch {read_spef -path $name $slice_spef} message]} {
    stop "cannot read $slice_spef for $name: $message"
  }
}
progress "read the parasitics"

# Tell whether a driver reaches anything. Spare cells and clock load cells drive floating
# nets, which have no wires and so no parasitics.
proc drives_loads {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    set others -1
  } else {
    set net [get_nets -quiet $name]
    set others 0
  }
  set net [lindex $net 0]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  incr others [llength [get_pins -quiet -of_objects $net]]
  incr others [llength [get_ports -quiet [get_full_name $net]]]
  return [expr {$others > 0}]
}

# Count the drivers without parasitics at each level
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set levels [concat top $slice_names]
foreach level $levels {
  set missing($level) 0
  set floating($level) 0
  set partial($level) 0
}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {unannotated drivers} $line]} {
    set section [expr {[string match *partially* $line] ? "partial" : "missing"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver]} {
    continue
  }
  set level top
  regexp {^(u_slice_\w+)/} $driver -> level
  if {$section eq "missing" && ![drives_loads $driver]} {
    incr floating($level)
  } else {
    incr ${section}($level)
  }
}

# Fail a level where more than a few loaded drivers lack parasitics. Without the top SPEF the
# nets across the boundary are annotated only on the slice side, so then only drivers without
# any parasitics count.
foreach level $levels {
  set nets [llength [get_nets [expr {$level eq "top" ? "*" : "$level/*"}]]]
  set bare [expr {$top_spef eq "" ? $missing($level) : $missing($level) + $partial($level)}]
  set share [expr {100.0 * $bare / max($nets, 1)}]
  puts [format "flat_timing: %s: parasitics %-10s %6d nets, drivers %6d unannotated, %5d partly, %4d floating, %.1f%% bare" \
    $session $level $nets $missing($level) $partial($level) $floating($level) $share]
  if {$level eq "top" && $top_spef eq ""} {
    puts "flat_timing: $session: top nets count as unannotated, so this run is no result"
  } elseif {$share > 0.5} {
    fail [format "%.1f%% of the loaded drivers in %s lack parasitics" $share $level]
  }
}
if {[llength $failures]} {
  stop "parasitics missing, so nothing is timed"
}

# Read the top constraints with the tree's clocks propagated. Sign-off leaves FLOW_STAGE
# unset, which holds scan_en by case analysis.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(FLOW_STAGE)]} {
  unset ::env(FLOW_STAGE)
}
read_sdc flow/constraints/pgdir_top.sdc
set_propagated_clock [all_clocks]
progress "read flow/constraints/pgdir_top.sdc in $mode"

# The top SDC derates only its own register files. Derate the slice arrays by 10% as the slice
# constraints do, because they too have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# The rest of the slice constraints stands for the top and is left out here: the port delays,
# driver and load are replaced by the real top paths, and the exceptions under FLOW_STAGE are
# not part of sign-off. The case analysis on scan_en reaches each slice from the top port,
# which is checked below.

# Raise the uncertainty on request, to see the run fail
set tighten [setting FLAT_TIGHTEN_PS 0]
if {$tighten != 0} {
  set_clock_uncertainty -setup [expr {30 + $tighten}] [all_clocks]
  set_clock_uncertainty -hold [expr {8 + $tighten}] [all_clocks]
  puts "flat_timing: $session: uncertainty raised by $tighten ps, so this run is no result"
}

# Check that scan_en arrives held at every slice
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
foreach name $slice_names {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name/scan_en]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set free 0
  foreach pin $loads {
    if {[sta::pin_sim_logic_value $pin] ne $scan_value} {
      incr free
    }
  }
  if {![llength $loads] || $free} {
    fail "scan_en is not held at $scan_value at $free of [llength $loads] loads in $name"
  }
}

# Mean clock arrival of clk at a set of register clock pins, midway between early and late (ps)
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set iterator [$vertex path_iterator rise $side]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {[regexp {\mclk \^ \(clock prop} [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $iterator finish
    }
    if {[llength $times]} {
      set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      incr count
    }
  }
  return [list $count [expr {$count ? 1e12 * $sum / $count : 0.0}]]
}

# Compare the clock at the slices' registers with the top registers that talk to them. Clock
# arrival does not depend on the mode, so only the func session measures it.
if {$mode eq "func"} {
  set skew_limit [setting FLAT_SKEW_LIMIT_PS 30]

  # Time the design once, so that the clock pins carry their arrivals
  sta::worst_slack_cmd max
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  foreach name $slice_names {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
      if {[get_full_name $pin] eq "$name/clk"} {
        continue
      }
      switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }

    # Find the registers at both ends of each boundary path, and every register of the slice
    set sides [dict create top {} edge {} slice {}]
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat] \
      [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
      set instance [get_full_name [$pin instance]]
      if {![dict exists $clock_pins $instance]} {
        continue
      }
      set side [expr {[string match $name/* $instance] ? "edge" : "top"}]
      dict set sides $side $instance [dict get $clock_pins $instance]
    }
    dict for {instance pin} $clock_pins {
      if {[string match $name/* $instance]} {
        dict set sides slice $instance $pin
      }
    }
    foreach side {top edge slice} {
      lassign [mean_arrival [dict values [dict get $sides $side]]] registers($side) mean($side)
    }
    puts [format "flat_timing: %s: clock at %s: %d slice registers %.1f ps, %d at its pins %.1f ps, %d top registers %.1f ps" \
      $session $name $registers(slice) $mean(slice) $registers(edge) $mean(edge) $registers(top) $mean(top)]
    if {!$registers(slice) || !$registers(edge) || !$registers(top)} {
      fail "clock at $name: no clocked registers found on one side"
      continue
    }
    foreach side {slice edge} label {"the slice" "the slice pins"} {
      set difference [expr {$mean(top) - $mean($side)}]
      puts [format "flat_timing: %s: boundary clock %s: top minus %s %.1f ps, limit %.1f ps" \
        $session $name $label $difference $skew_limit]
      if {abs($difference) > $skew_limit} {
        fail [format "boundary clock %s: top registers %.1f ps from %s, limit %.1f ps" $name $difference $label $skew_limit]
      }
    }
  }
  progress "measured the boundary clock"
}

# Collect the leaf cells of each level
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set top_sources [concat $top_cells [all_inputs]]
set top_sinks [concat $top_cells [all_outputs]]
foreach name $slice_names {
  set slice_cells($name) [get_cells $name/*]
}

# Group the paths by the levels of their startpoint and endpoint, so that an endpoint keeps
# its worst path of each kind
foreach name $slice_names {
  set others {}
  foreach other $slice_names {
    if {$other ne $name} {
      lappend others {*}$slice_cells($other)
    }
  }
  group_path -name inside_$name -from $slice_cells($name) -to $slice_cells($name)
  group_path -name top_to_$name -from $top_sources -to $slice_cells($name)
  group_path -name ${name}_to_top -from $slice_cells($name) -to $top_sinks
  group_path -name ${name}_to_slices -from $slice_cells($name) -to $others
}
group_path -name inside_top -from $top_sources -to $top_sinks

# Name the kind of a path and the level it belongs to
proc path_kind {from to} {
  set start top
  set end top
  regexp {^(u_slice_\w+)/} $from -> start
  regexp {^(u_slice_\w+)/} $to -> end
  if {$start eq "top"} {
    return [expr {$end eq "top" ? {"inside the top" top} : [list "top to slice" $end]}]
  }
  if {$end eq "top"} {
    return [list "slice to top" $start]
  }
  if {$end eq $start} {
    return [list "inside a slice" $start]
  }
  return [list "slice to slice" $start>$end]
}

# Find the worst path and the violating endpoints of every group
set classes {"inside a slice" "top to slice" "slice to top" "slice to slice" "inside the top"}
set worst [dict create]
set violations [dict create]
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    set key [list $check {*}[path_kind $from $to]]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $from $to]
    }
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 0.0] {
    if {[$path slack] < 0} {
      dict incr violations [list $check {*}[path_kind [get_full_name [get_property $path startpoint]] \
        [get_full_name [$path pin]]]]
    }
  }
  progress "found the worst $check paths"
}

# Print each level's worst slack, and fail on a negative one or a missing kind
foreach check {setup hold} {
  foreach class $classes {
    set expected [expr {$class eq "inside the top" ? 1 : [llength $slice_names]}]
    set found 0
    dict for {key figures} $worst {
      lassign $key key_check key_class level
      if {$key_check ne $check || $key_class ne $class} {
        continue
      }
      incr found
      lassign $figures slack from to
      set count [expr {[dict exists $violations $key] ? [dict get $violations $key] : 0}]
      puts [format "flat_timing: %s: %-5s %-14s %-10s %8.1f ps %6d violating  %s -> %s" \
        $session $check $class $level $slack $count $from $to]
      if {$slack < 0} {
        fail [format "%s slack %.1f ps %s (%s), %s -> %s" $check $slack $class $level $from $to]
      }
    }
    if {$class ne "slice to slice" && $found != $expected} {
      fail "$check: $found of $expected levels have paths $class"
    }
  }
}

# Summarize the worst slack of each kind of path
foreach check {setup hold} {
  foreach class $classes {
    set least ""
    dict for {key figures} $worst {
      if {[lrange $key 0 1] eq [list $check $class] && ($least eq "" || [lindex $figures 0] < [lindex $least 0])} {
        set least [list [lindex $figures 0] [lindex $key 2]]
      }
    }
    if {$least eq ""} {
      puts [format "flat_timing: %s: summary %-5s %-14s       no paths" $session $check $class]
    } else {
      puts [format "flat_timing: %s: summary %-5s %-14s %8.1f ps (%s)" $session $check $class {*}$least]
    }
  }
}

# Check the derates on the cell arcs of a path report against the arcs' own delays
proc check_derates {text side} {
  set found [dict create]
  set group ""
  set previous ""
  set capture 0
  foreach line [split $text \n] {
    if {[regexp {^Path Group: (\S+)} $line -> group]} {
      set previous ""
      set capture 0
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set previous ""
      set capture 1
      continue
    }
    if {![regexp {^inside_(u_slice_\w+)$} $group -> level]} {
      continue
    }
    if {![regexp {(-?[\d.]+)\s+-?[\d.]+\s+([v^])\s+(\S+)\s+\((\S+)\)} $line -> delay edge pin cell]} {
      continue
    }
    if {$previous ne "" && [file dirname $previous] eq [file dirname $pin] && abs($delay) > 1.0} {
      # The capture clock of a check is timed on the other side of the derate
      set arc_side [expr {$capture == ($side eq "max") ? "min" : "max"}]
      set array [string match fakeram* $cell]
      set derate [dict get {max {1.05 1.10} min {0.95 0.90}} $arc_side]
      set derate [lindex $derate $array]
      set transition [expr {$edge eq "^" ? "rise" : "fall"}]
      set matched 0
      foreach arc [get_timing_edges -from [get_pins $previous] -to [get_pins $pin]] {
        set arc_delay [get_property $arc delay_${arc_side}_$transition]
        if {$arc_delay > 0 && abs($delay / $arc_delay - $derate) < 0.002} {
          set matched 1
        }
      }
      dict incr found "$level arcs"
      if {$array} {
        dict incr found "$level arrays"
      }
      if {!$matched} {
        dict lappend found "$level wrong" "$previous -> $pin ($cell, $delay ps, $derate expected)"
      }
    }
    set previous $pin
  }
  return $found
}

# Report the worst path of each group. In func, report also the worst through each kind of
# slice array, and check that the paths inside each slice carry the slice's own derates. The
# derates do not depend on the mode, and in shift no path leaves an array.
set report_dir [setting FLAT_REPORTS build/levels/flat]
file mkdir $report_dir
set report [file join $report_dir [string map {" " _} $session].rpt]
set channel [open $report w]
puts $channel "Flat timing of pgdir_top, $session"
set selections [list {}]
if {$mode eq "func"} {
  foreach array {fakeram_256x64 fakeram_256x128} {
    set outputs {}
    foreach name $slice_names {
      foreach instance [get_cells $name/* -filter "ref_name == $array"] {
        lappend outputs {*}[get_pins -of_objects $instance -filter "direction == output"]
      }
    }
    lappend selections [list -through $outputs]
  }
}
set derates [dict create]
foreach side {max min} {
  foreach selection $selections {
    set command [list report_checks -path_delay $side -group_path_count 1 {*}$selection \
      -format full_clock_expanded -fields input_pin -digits 4]
    with_output_to_variable text $command
    puts $channel $text
    dict for {key value} [check_derates $text $side] {
      if {[string match "* wrong" $key]} {
        dict lappend derates $key {*}$value
      } else {
        dict incr derates $key $value
      }
    }
  }
}
close $channel
if {$mode eq "func"} {
  foreach name $slice_names {
    set arcs [expr {[dict exists $derates "$name arcs"] ? [dict get $derates "$name arcs"] : 0}]
    set arrays [expr {[dict exists $derates "$name arrays"] ? [dict get $derates "$name arrays"] : 0}]
    set wrong [expr {[dict exists $derates "$name wrong"] ? [dict get $derates "$name wrong"] : {}}]
    puts "flat_timing: $session: derates in $name: $arcs cell arcs checked, $arrays of them on arrays, [llength $wrong] off"
    foreach arc [lrange $wrong 0 4] {
      puts "flat_timing: $session:   off: $arc"
    }
    if {[llength $wrong] || $arcs < 20 || $arrays < 4} {
      fail "derates in $name differ from the slice's own sign-off or were not seen"
    }
  }
}
progress "wrote the paths to $report"

# Finish with the verdict
if {[llength $failures]} {
  puts "flat_timing: $session: FAIL with [llength $failures] failures"
  exit 1
}
puts "flat_timing: $session: PASS"
exit 0
