# Spare cells

# Fill a box (um) with spare cells, inputs tied low, placed and fixed. Flops stay on the clock
# and free of dont_touch, because the tree builder must be able to reach them. A tie net must
# not share its cell's name, because a SPEF name map then gives one index both meanings and
# OpenSTA drops the net's parasitics.
proc spares_place {cells box clock_port tie_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set clock [[$block findBTerm $clock_port] getNet]
  if {$clock eq "NULL"} {
    error "spares: port $clock_port has no net"
  }
  lassign [split $tie_cell /] tie_master tie_pin

  # List the cells to place, a tie cell ahead of every 25 spares
  set queue {}
  set index 0
  foreach {master_name count} $cells {
    for {set n 0} {$n < $count} {incr n} {
      if {$index % 25 == 0} {
        lappend queue [list tie $tie_master]
      }
      lappend queue [list spare $master_name]
      incr index
    }
  }

  # Note the fixed cells already in the box
  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
    lappend blocked [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }

  # Walk the rows in the box, leaving four sites between cells
  set tie_net NULL
  set held_cells {}
  set held_nets {}
  set placed 0
  set spare_count 0
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set site [$row getSpacing]
    set x [expr {max([$row_box xMin], [$row_box xMin] + $site * int(ceil(($x0 - [$row_box xMin]) / double($site))))}]
    while {$placed < [llength $queue]} {
      lassign [lindex $queue $placed] kind master_name
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      if {$x + $width + 2 * $site > min($x1, [$row_box xMax])} break
      set overlap 0
      foreach area $blocked {
        lassign $area bx0 by0 bx1 by1
        if {$x < $bx1 + 2 * $site && $x + $width + 2 * $site > $bx0 && [$row_box yMin] < $by1 && [$row_box yMax] > $by0} {
          set overlap 1
          set x [expr {$bx1 + 2 * $site}]
          break
        }
      }
      if {$overlap} continue

      # Create the cell and tie its inputs
      if {$kind eq "tie"} {
        set inst [odb::dbInst_create $block $master "spare_tie_$placed"]
        set tie_net [odb::dbNet_create $block "spare_low_$placed"]
        [$inst findITerm $tie_pin] connect $tie_net
        lappend held_cells [$inst getName]
        lappend held_nets [$tie_net getName]
      } else {
        set inst [odb::dbInst_create $block $master "spare_$spare_count"]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            $iterm connect $tie_net
          }
        }
        if {![$master isSequential]} {
          lappend held_cells [$inst getName]
        }
        incr spare_count
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + 4 * $site}]
      incr placed
    }
  }
  if {$placed < [llength $queue]} {
    error "spares: box holds $placed of [llength $queue] cells"
  }
  global_connect
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  puts "spares: $spare_count spare cells and [expr {$placed - $spare_count}] tie cells fixed"
}
