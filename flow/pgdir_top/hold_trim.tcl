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

# Hold buffers that a path no longer needs. The tree stage's hold repair, on placement estimates,
# and the earlier route rounds leave chains on request inputs that the global route reads with
# far more hold slack than the chain's last buffer adds (req1_data[68]: seven buffers, hold
# +108.7 ps at FF on the global route of top_grt_11 and +138.1 ps extracted, while its setup
# failed by 46.3 ps at SS in top_route_8). Each hold buffer on a path within the setup margin is
# removed, worst setup first, where the hold slack through it stays at the margin after taking
# off its own fast delay; the slack is read again after each removal, so a chain loses buffers
# only while its hold holds. The round's hold repair follows, and the next round's global route
# times the changed nets. On the global route of top_grt_11 it removed 17 of 91 such buffers and
# took req1_data[68] into u_ingress1.main_data[68] from -3.9 to +69.7 ps of setup, the worst
# hold staying at -1.1 ps (a trial on that database, not saved).
proc remove_spare_hold_buffers {hold_margin setup_margin} {
  set insts {}
  foreach inst [get_cells hold*] {
    set y [get_pins -of_objects $inst -filter "direction==output"]
    set setup [get_property $y slack_max]
    if {$setup < $setup_margin} {
      lappend insts [list $setup [get_full_name $inst]]
    }
  }
  set removed 0
  set kept 0
  foreach pair [lsort -real -index 0 $insts] {
    set name [lindex $pair 1]
    set inst [get_cells $name]
    set a [get_pins -of_objects $inst -filter "direction==input"]
    set y [get_pins -of_objects $inst -filter "direction==output"]
    set delay 0.0
    foreach edge [get_timing_edges -from $a -to $y] {
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {$value ne "" && $value > $delay} {
          set delay $value
        }
      }
    }
    if {$delay <= 0.0} {
      error "hold trim: no delay read for $name"
    }
    set hold [get_property $y slack_min]
    if {$hold - $delay >= $hold_margin} {
      remove_buffers [list $inst]
      incr removed
    } else {
      incr kept
    }
  }
  puts "hold trim: [llength $insts] hold buffers within $setup_margin ps of setup, $removed removed, $kept kept"
  return $removed
}
