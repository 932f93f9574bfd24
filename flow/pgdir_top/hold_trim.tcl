# Hold buffers that the tree stage's repair sized on placement estimates: on the routed top some
# stand on setup-violating paths with more hold slack than their own delay (run top_grt_6: 161 of
# them, most HB4xp67 pairs on completion-ready and ring inputs with 70 to 96 ps of hold slack).
# Each such buffer is swapped to the fastest buffer that keeps its own hold slack at the margin,
# worst setup first; a buffer that no faster cell keeps above the margin stays as it is.
proc trim_hold_buffers {hold_margin} {
  set candidates {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  set insts {}
  foreach inst [get_cells hold*] {
    set y [get_pins -of_objects $inst -filter "direction==output"]
    set setup [get_property $y slack_max]
    if {$setup < 0} {
      lappend insts [list $setup $inst]
    }
  }
  set swapped 0
  set kept 0
  foreach pair [lsort -real -index 0 $insts] {
    set inst [lindex $pair 1]
    set y [get_pins -of_objects $inst -filter "direction==output"]
    if {[get_property $y slack_max] >= 0} continue
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set done 0
    foreach candidate $candidates {
      if {$candidate eq $master} break
      replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
      if {[get_property $y slack_min] >= $hold_margin} {
        set done 1
        incr swapped
        break
      }
    }
    if {!$done} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr kept
    }
  }
  puts "hold trim: [llength $insts] hold buffers on setup-violating paths, $swapped swapped to faster buffers, $kept kept"
}
