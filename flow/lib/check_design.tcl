# Placed design check

source flow/lib/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set failures {}

# Load the stage with the constraints as sign-off reads them
set mode $::env(SIGNOFF_MODE)
puts "check: $design $stage in mode $mode"
flow_read_libraries
read_db $build/$stage.odb
utl::teeStringBegin
flow_read_constraints
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|STA-0366|STA-0367} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Unconstrained endpoints and other setup faults
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained|unclocked|no clock|multiple clocks|combinational loop} $line]} {
    lappend failures "check_setup: $line"
  }
}

# Macros placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Legal placement around the macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Every supply pin on its net, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Report
foreach failure [lrange $failures 0 49] {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: $design $stage mode $mode failed with [llength $failures] faults"
  exit 1
}
puts "check: $design $stage mode $mode passed"
