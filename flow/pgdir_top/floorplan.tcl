# Top floorplan stage

source flow/pgdir_top/common.tcl
set ::env(FLOW_STAGE) floorplan

# Floorplan settings
set spine_height 60.0
set channel_width 8.0
set replay_channel 12.0
set payload_gap 16.0
set edge_pin_pitch {M4 0.096 M6 0.128}
set edge_pin_length 0.288

# Read the netlist with the slice abstract
flow_read_libraries
read_lef $slice_lef
top_read_slice_libs
read_verilog $build/1_synth.v
link_design $design
flow_read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Size the die from the slice outline. The spine is rounded up to whole 2.16 um steps, so the
# north slices keep the row and M4 track phase of the south slices. The east slices start on a
# 0.432 um step, which puts their pins on the top's M5 tracks and keeps the die edge on a site.
set slice_master [[ord::get_db] findMaster pgdir_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set spine [expr {2.16 * ceil($spine_height / 2.16 - 1e-9)}]
set east_x [expr {0.432 * ceil(($slice_width + $channel_width) / 0.432 - 1e-9)}]
set die_width [expr {$east_x + $slice_width}]
set spine_bottom $slice_height
set spine_top [expr {$slice_height + $spine}]
set die_height [expr {$spine_top + $slice_height}]
puts [format "floorplan: slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $slice_width $slice_height [expr {$east_x - $slice_width}] $spine]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Make the core as large as the die, with the kit's tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Keep rows in the spine alone and block the channels between the slices, so they stay plain
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    odb::dbRow_destroy $row
  } else {
    incr row_count
  }
}
puts "floorplan: $row_count rows in the spine"
foreach {y0 y1} [list 0 $spine_bottom $spine_top $die_height] {
  odb::dbBlockage_create $block [expr {round($slice_width * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Place the slices, north at R0 and south mirrored, all with pins toward the spine
set slice_places [list \
  u_slice_nw 0 $spine_top R0 \
  u_slice_ne $east_x $spine_top R0 \
  u_slice_sw 0 0 MX \
  u_slice_se $east_x 0 MX]
foreach {name x y orient} $slice_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Check that every slice pin lies on an M5 track and faces the spine
foreach name $slice_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - 12) % 48 != 0} {
      error "floorplan: $name/[[$iterm getMTerm] getName] is off the M5 tracks"
    }
    if {[$box yMax] < $spine_bottom * $dbu - 1 || [$box yMin] > $spine_top * $dbu + 1} {
      error "floorplan: $name/[[$iterm getMTerm] getName] does not face the spine"
    }
  }
}

# Keep top wires off the slices below M7
foreach name $slice_names {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + 500}] [$box xMax] [expr {[$box yMax] - 500}]
  }
}

# Find the arrays
set payload_arrays {}
set replay_arrays {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend payload_arrays $inst }
    fakeregfile_64x64 { lappend replay_arrays $inst }
  }
}
if {[llength $payload_arrays] != 2 || [llength $replay_arrays] != 2} {
  error "floorplan: expected 2 payload and 2 replay arrays, found [llength $payload_arrays] and [llength $replay_arrays]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set payload_arrays [lsort -command $by_name $payload_arrays]
set replay_arrays [lsort -command $by_name $replay_arrays]

# Place an array on the site and M4 track grid
proc top_place_array {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {0.048 * round($y / 0.048)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Set the replay arrays midway between the east slices' pin groups, with their pins facing each
# other across a channel that holds the queue's own logic. Back to back, the west array's pins
# faced away from that logic and its inputs ran around the arrays.
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set table_x [expr {$east_x + $slice_width / 2}]
set replay_width [expr {[[[lindex $replay_arrays 0] getMaster] getWidth] / double($dbu)}]
set replay_height [expr {[[[lindex $replay_arrays 0] getMaster] getHeight] / double($dbu)}]
set replay_y [expr {$centre_y - $replay_height / 2}]
top_place_array [lindex $replay_arrays 0] [expr {$table_x - $replay_channel / 2 - $replay_width}] $replay_y MY
top_place_array [lindex $replay_arrays 1] [expr {$table_x + $replay_channel / 2}] $replay_y R0

# Set the payload arrays back to back west of them, the channel 0 array with pins to the west
# and the channel 1 array with pins to the east. With the two pairs the other way round, each
# pair stood among the other unit's logic, and about 400 array nets crossed the spine between
# them where the taller replay arrays left the least room (1,279 overflowing gcells there).
set payload_width [expr {[[[lindex $payload_arrays 0] getMaster] getWidth] / double($dbu)}]
set payload_height [expr {[[[lindex $payload_arrays 0] getMaster] getHeight] / double($dbu)}]
set payload_y [expr {$centre_y - $payload_height / 2}]
set payload_x [expr {$table_x - $replay_channel / 2 - $replay_width - $payload_gap}]
top_place_array [lindex $payload_arrays 1] [expr {$payload_x - $macro_halo_x - $payload_width}] $payload_y MY
top_place_array [lindex $payload_arrays 0] [expr {$payload_x - 3 * $macro_halo_x - 2 * $payload_width}] $payload_y R0

# List a port's bits in index order
proc top_port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit_name [$bterm getName]
    if {[string first "$name\[" $bit_name] == 0 && [regexp {\[(\d+)\]$} $bit_name -> index]} {
      lappend bits [list $index $bit_name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Lay out pin slots on every second M4 and M6 track of the side edges, merged by height, with a
# gap on the spine centre line for the clock
set slots {}
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
  set step [dict get $edge_pin_pitch $layer]
  set y [expr {$offset + $pitch * ceil(($spine_bottom + 1.0 - $offset) / $pitch)}]
  while {$y < $spine_top - 1.0} {
    if {abs($y - $centre_y) > 0.4} {
      lappend slots [list $y $layer]
    }
    set y [expr {$y + $step}]
  }
}
set slots [lsort -real -index 0 $slots]
set below {}
set above {}
foreach slot $slots {
  if {[lindex $slot 0] < $centre_y} {
    lappend below $slot
  } else {
    lappend above $slot
  }
}
set below [lreverse $below]

# Place pins on slots at one edge, in order
proc top_place_pins {names slots x} {
  global edge_pin_length
  if {[llength $names] > [llength $slots]} {
    error "floorplan: [llength $names] pins for [llength $slots] slots"
  }
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot y layer
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $edge_pin_length $width] -force_to_die_boundary
  }
}

# List the bits of several ports in order
proc top_group_bits {ports} {
  set names {}
  foreach port $ports {
    lappend names {*}[top_port_bits $port]
  }
  return $names
}

# Put the passing bus in one band across the centre line, in the same slots on both edges, so that
# every bit crosses the spine at one height
set pass_in [top_group_bits {pass_in_data pass_in_valid}]
set pass_out [top_group_bits {pass_out_data pass_out_valid}]
set lower_count [expr {[llength $pass_in] / 2}]
set pass_slots [concat \
  [lreverse [lrange $below 0 [expr {$lower_count - 1}]]] \
  [lrange $above 0 [expr {[llength $pass_in] - $lower_count - 1}]]]
top_place_pins $pass_in $pass_slots 0
top_place_pins $pass_out $pass_slots $die_width
set below [lrange $below $lower_count end]
set above [lrange $above [expr {[llength $pass_in] - $lower_count}] end]

# Put the clock on the west centre line, the ring below the bus, core reset and scan above it
set clock_y [expr {0.016 + 0.064 * round(($centre_y - 0.016) / 0.064)}]
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] \
  -pin_size [list $edge_pin_length 0.032] -force_to_die_boundary
top_place_pins [top_group_bits {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}] $below 0
top_place_pins [top_group_bits {rst_n scan_en scan_in scan_out}] $above 0

# Put channel 1 and snoop responses below the bus on the east edge, channel 0 and snoops above it
top_place_pins [top_group_bits {snp_rsp_valid snp_rsp_data req1_valid req1_ready req1_data cpl1_valid cpl1_ready cpl1_data}] \
  $below $die_width
top_place_pins [top_group_bits {snp_valid snp_data snp_credit req0_valid req0_ready req0_data cpl0_valid cpl0_ready cpl0_data}] \
  $above $die_width

# Check that every port has a pin within the spine
set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] < $spine_bottom * $dbu || [$box yMax] > $spine_top * $dbu} {
      error "floorplan: pin [$bterm getName] lies outside the spine"
    }
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed pins for [llength [$block getBTerms]] ports"
}
puts "floorplan: $placed pins on the west and east edges"

# Keep room for the clock taps that drop from the trunk to the slices' clock pins, which lie at
# one x for a north and south pair. The trunk itself runs along the centre line on M6 and M7.
set tap_xs {}
foreach name {u_slice_nw u_slice_ne} {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  lappend tap_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
foreach tap_x $tap_xs {
  create_blockage -region [list [expr {$tap_x - 0.54}] $spine_bottom [expr {$tap_x + 0.54}] $spine_top] -max_density 30
}
puts [format "floorplan: clock taps at x %s" [join [lmap x $tap_xs {format %.3f $x}] " and "]]

# Cut rows around the arrays and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Build the power grid and check that every supply pin reaches it
source flow/$design/pdn.tcl
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Swap flops for their scan twins
source flow/lib/scan.tcl
scan_replace_flops

flow_save 2_floorplan
