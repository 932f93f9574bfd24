# Slice floorplan and scan check

source flow/lib/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

puts "check_floorplan: $database"
flow_read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Flow settings
if {$core_utilization != 0.52} {
  fail "core utilization is set to $core_utilization, not 0.52"
}
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M6"} {
  fail "routing layers are $min_routing_layer to $max_routing_layer, not M2 to M6"
}
if {$scan_chains != 8} {
  fail "scan chain count is set to $scan_chains, not 8"
}

# Core sized from synthesis at the target utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set size_file $build/reports/2_floorplan.size
if {![file exists $size_file]} {
  fail "no floorplan size record $size_file"
} else {
  set size [read [open $size_file]]
  set target [expr {([dict get $size cell_area] + [dict get $size macro_area]) / $core_utilization}]
  if {abs($core_area - $target) > 0.02 * $target} {
    fail [format "core area %.0f um2 differs from %.0f um2 at %.2f utilization" $core_area $target $core_utilization]
  }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "check_floorplan: placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Macro sites and orientations
set expected {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend expected [list tag [$inst getName] $inst] }
    fakeram_256x128 { lappend expected [list sharer [$inst getName] $inst] }
  }
}
set tags [lsort -dictionary -index 1 [lsearch -all -inline -index 0 $expected tag]]
set sharers [lsearch -all -inline -index 0 $expected sharer]
if {[llength $tags] != 4 || [llength $sharers] != 1} {
  fail "expected 4 tag arrays and 1 sharer array"
} else {
  foreach {index orient side} {0 MY west 1 MY west 2 R0 east 3 R0 east} {
    set inst [lindex $tags $index 2]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "tag array $index is [$inst getOrient], not $orient"
    }
    if {$side eq "west" && [$box xMin] != [$core xMin] || $side eq "east" && [$box xMax] != [$core xMax]} {
      fail "tag array $index is not flush with the $side core edge"
    }
  }
  set top [lindex $tags 0 2]
  if {[[$top getBBox] yMax] != [$core yMax] || [[[lindex $tags 2 2] getBBox] yMax] != [$core yMax]} {
    fail "tag arrays 0 and 2 are not flush with the north core edge"
  }
  set sharer [lindex $sharers 0 2]
  set box [$sharer getBBox]
  if {[$sharer getOrient] ne "R0"} {
    fail "sharer array is [$sharer getOrient], not R0"
  }
  if {[$box yMax] != [$core yMax]} {
    fail "sharer array is not flush with the north core edge"
  }
  set offset [expr {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) / 2.0}]
  if {[um $offset] > 1.0} {
    fail [format "sharer array is %.2f um off the middle of the north edge" [um $offset]]
  }
}

# Keep-outs around macros
foreach item $expected {
  set macro [lindex $item 2]
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the keep-out of [lindex $item 1]"
  }
}

# Pins on the south edge, on the pin layer, in interface order
set order {lkp_valid lkp_data lkp_credit rsp_valid rsp_data reg_in_valid reg_in_data reg_out_valid reg_out_data scan_en scan_in scan_out clk rst_n}
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "M6"} {
          fail "supply pin [$bterm getName] on [[$pin_box getTechLayer] getName], not M6"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$pin_box yMin] != [$die yMin]} {
    fail "port $name is not on the south edge"
  }
  if {[[$pin_box getTechLayer] getName] ne $pin_layer} {
    fail "port $name is on [[$pin_box getTechLayer] getName], not $pin_layer"
  }
  regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit
  set rank [lsearch $order $base]
  if {$rank < 0} {
    fail "port $name is not a slice port"
    continue
  }
  lappend pins [list $rank [expr {$bit eq "" ? 0 : $bit}] [$pin_box xMin] $name]
}
set previous -1
set sorted [lsort -command {apply {{a b} {
  set rank [expr {[lindex $a 0] - [lindex $b 0]}]
  expr {$rank ? $rank : [lindex $a 1] - [lindex $b 1]}
}}} $pins]
foreach pin $sorted {
  if {[lindex $pin 2] <= $previous} {
    fail "port [lindex $pin 3] is out of interface order"
  }
  set previous [lindex $pin 2]
}

# Follow a net through buffers to the pins it reaches
proc reached_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[reached_pins [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Scan chains from scan_in[i] to scan_out[i]
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    set ended 0
    foreach pin [reached_pins $net] {
      if {[string match *dbBTerm* $pin]} {
        if {[$pin getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq "" || $ended} break
    if {[dict exists $chained [$next getName]]} {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set chained [$next getName] $chain
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [string match $scan_last_avoid [$last getName]]} {
    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  puts "check_floorplan: chain $chain has $length flops"
}

# Every flop a scan flop on a chain, with SE from scan_en
set enable [[$block findBTerm scan_en] getNet]
set enabled [lmap pin [reached_pins $enable] {expr {[string match *dbBTerm* $pin] ? "" : [[$pin getInst] getName]}}]
set plain 0
set unchained 0
set unenabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare* [$inst getName]]} continue
  if {[regexp {^DFFH|^DFFL} $master]} {
    incr plain
  }
  if {![string match SDFH* $master]} continue
  if {![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[$inst getName] ni $enabled} {
    incr unenabled
  }
}
if {$plain} {
  fail "$plain plain flops left"
}
if {$unchained} {
  fail "$unchained scan flops on no chain"
}
if {$unenabled} {
  fail "$unenabled scan flops without scan_en on SE"
}
puts "check_floorplan: [dict size $chained] flops on $scan_chains chains"

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] faults"
  exit 1
}
puts "check_floorplan: passed"
