# Scan insertion

# Swap each plain flop for its scan twin and tie SE to scan_en
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]

    # Rebuild the flop under its own name, because the twin has more pins
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
  return $count
}

# Order a list of {x y inst} in bands of rows, alternating direction
proc scan_serpentine {flops band upward} {
  set banded {}
  foreach flop $flops {
    lassign $flop x y
    lappend banded [list [expr {int($y / $band)}] $x [lindex $flop 2]]
  }
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set eastward 1
  foreach index $bands {
    set members [lsearch -all -inline -index 0 -integer $banded $index]
    set members [lsort -real -index 1 $members]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Stitch the scan flops into chains by location, scan_in[i] to scan_out[i]
proc scan_stitch_chains {chain_count avoid_last report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Collect unstitched scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $x $y $inst]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: only $total scan flops for $chain_count chains"
  }

  # Cut the flops into equal stripes from west to east
  set flops [lsort -real -index 0 $flops]
  set file [open $report w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]

    # Run north up the stripe's west half and back south down its east half
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] 1.35 1] \
      [scan_serpentine [lrange $stripe $half end] 1.35 0]]

    # Keep a synchronizer's first stage off the chain's end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end != [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $moved
    }

    # Connect scan_in, the flops in order, and scan_out
    set input [$block findBTerm "scan_in\[$chain\]"]
    set source [$input getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $source
    }
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $output connect $source
      }
      puts $file "$chain [$inst getName]"
    }
    scan_drive_port "scan_out\[$chain\]" $source
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $file
}

# Move an output port onto a net, removing the buffers and tie cell that drove it before
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net

  # Walk back from the port while the old net is left without loads. A buffer kept there
  # would drive a net of the port's name, which the written netlist reads as the port.
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads} break
    set next NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|TIE)} $master]} break
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }
}
