# Layout picture coloured by unit

set design $::env(DESIGN)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image [file normalize runs/${design}_${stage}_units.png]
read_db build/$design/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Units in drawing order: highlight group, legend colour, name, instance or net patterns.
# The legend colours match the GUI's fill colours of the groups.
if {$design eq "pgdir_top"} {
  set units {
    0  "#62d143" "ingress"               {u_ingress0.* u_ingress1.*}
    4  "#e8453f" "transaction table"     {u_table.*}
    3  "#d057e0" "replay queue"          {u_replay.*}
    2  "#4fd8e0" "dispatch"              {g_dispatch* slice_rst_n*}
    8  "#eba53c" "back-invalidation"     {u_snoop.*}
    7  "#6a6af0" "completion"            {u_completion.*}
    1  "#e8e040" "passing bus"           {u_pass_bus.*}
    12 "#f0b8d0" "ring stop"             {u_ring_stop.* u_ring_reset.*}
    10 "#b4d443" "register node"         {u_reg_node.* u_regs.* chain_*}
    15 "#80c5d8" "clock tree"            {}
    13 "#a07850" "scan lockup latches"   {scan_lockup_*}
  }
} else {
  set units {
    0  "#62d143" "front end"             {u_front.* lkp_valid_q* lkp_data_q* slice_rst_n*}
    2  "#4fd8e0" "tag path"              {u_tag.* g_tag_array*}
    4  "#e8453f" "sharer path"           {u_sharer.* u_sharer_array.* u_victim.* u_lfsr.*}
    8  "#eba53c" "update"                {u_update.*}
    12 "#f0b8d0" "register node"         {u_reg_node.* u_regs.* reg_in_*}
    3  "#d057e0" "stage registers"       {p5_* p6_* p7_* p8_*}
    7  "#6a6af0" "clock gates and tree"  {}
    1  "#e8e040" "spare cells"           {spare_*}
  }
}

# Find the unit of a name, or return nothing
proc unit_of {name} {
  global units
  foreach {group colour unit patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Walk the clock network from the clock ports through buffers, inverters and clock gates
set clock_unit [expr {$design eq "pgdir_top" ? "clock tree" : "clock gates and tree"}]
set assigned [dict create]
set clock_nets [dict create]
set queue {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
    dict set assigned [$inst getName] $clock_unit
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "unit_image: [dict size $assigned] clock tree cells on [dict size $clock_nets] clock nets"

# Name the remaining cells by instance name, then by the name of the net that they drive.
# Slices and arrays are taken by instance name only, because their output nets carry the
# names of the logic that they feed.
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $assigned $name]} continue
  set unit [unit_of $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    if {$unit ne ""} {
      dict set assigned $name $unit
    }
    continue
  }
  if {$unit eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set unit [unit_of [[$iterm getNet] getName]]
        if {$unit ne ""} break
      }
    }
  }
  if {$unit ne ""} {
    dict set assigned $name $unit
  } else {
    lappend logic $inst
  }
}
puts "unit_image: [dict size $assigned] cells named, [llength $logic] cells left to trace"

# Give each unnamed cell the unit that most of its loads belong to, one logic level at a
# time backward from the named cells, then forward from the drivers for what is left.
# Clock nets are skipped, so that no tree cell hands its unit to the logic.
proc trace_units {cells direction} {
  global assigned clock_nets
  set pending $cells
  while {1} {
    set votes [dict create]
    set still {}
    foreach inst $pending {
      set tally [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
        if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
        if {$direction eq "forward" && ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
          if {$direction eq "backward" && ![$other isInputSignal]} continue
          if {$direction eq "forward" && ![$other isOutputSignal]} continue
          set other_name [[$other getInst] getName]
          if {[dict exists $assigned $other_name]} {
            dict incr tally [dict get $assigned $other_name]
          }
        }
      }
      if {[dict size $tally] == 0} {
        lappend still $inst
        continue
      }
      set best ""
      set best_count 0
      dict for {unit count} $tally {
        if {$count > $best_count} {
          set best $unit
          set best_count $count
        }
      }
      dict set votes [$inst getName] $best
    }
    if {[dict size $votes] == 0} {
      return $still
    }
    set assigned [dict merge $assigned $votes]
    set pending $still
  }
}
set logic [trace_units $logic backward]
set logic [trace_units $logic forward]
puts "unit_image: [llength $logic] cells reach no unit and stay grey"

# Highlight each unit and count its cells
set counts [dict create]
dict for {name unit} $assigned {
  dict incr counts $unit
}
foreach {group colour unit patterns} $units {
  dict for {name owner} $assigned {
    if {$owner eq $unit} {
      gui::highlight_inst $name $group
    }
  }
}

# Show cells and arrays with no wires, straps or tracks
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Tracks/*" visible false

# Write the legend in a column east of the die
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set resolution [expr {$width > 200 ? 0.25 : 0.16}]
set legend_x [expr {$width + 4.0}]
set line [expr {22 * $resolution}]
set y [expr {$height - $line}]
foreach {group colour unit patterns} $units {
  set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  gui::add_label $legend_x $y "$unit ($count)" "bottom left" $colour 11
  puts [format "unit_image: group %2d %-8s %-22s %6d cells" $group $colour $unit $count]
  set y [expr {$y - $line}]
}
gui::add_label $legend_x $y "other ([llength $logic])" "bottom left" "#a0a0a0" 11

# Save the die and the legend
set legend_width [expr {260 * $resolution}]
save_image -area [list 0 0 [expr {$width + $legend_width}] $height] -resolution $resolution $image
puts "unit_image: wrote $image"
