# Victim rule ECO

source flow/lib/common.tcl
set ::env(FLOW_STAGE) eco
set ::clock_tree_built 1

set base $build/6_final.odb
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
set out build/eco
if {[info exists ::env(ECO_OUT)]} {
  set out $::env(ECO_OUT)
}
file mkdir $out/reports
flow_read_libraries
read_db $base
flow_read_constraints
set block [ord::get_db_block]

# Open an incremental global route on the base's layers before any edit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Return {driving iterm, inversions} of an input iterm, looking back through buffers and,
# unless told otherwise, inverters
proc eco_source {iterm {kinds {BUF|INV|HB}}} {
  set inversions 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NULL $inversions]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp "^($kinds)\[^_\]*_ASAP7" [$master getName] -> kind]} {
      return [list $driver $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Move an iterm to another net, noting both nets for rerouting
proc eco_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
  }
  dict set ::eco_touched [$net getName] 1
  $iterm disconnect
  $iterm connect $net
}

# Take the next free spare of a master and connect its inputs; return its output net
proc eco_gate {master connections output_name} {
  global block spare_pool
  if {![dict exists $spare_pool $master] || [llength [dict get $spare_pool $master]] == 0} {
    error "eco: no spare $master left"
  }
  set inst [lindex [dict get $spare_pool $master] 0]
  dict set spare_pool $master [lrange [dict get $spare_pool $master] 1 end]
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    eco_move $iterm $net
  }
  set output [odb::dbNet_create $block $output_name]
  set pin [expr {$master ne "SDFHx1_ASAP7_75t_L" ? "Y" : "QN"}]
  [$inst findITerm $pin] connect $output
  dict set ::eco_touched $output_name 1
  dict incr ::eco_used $master
  lappend ::eco_cells [$inst getName]
  return $output
}

# Collect the free spares by master, in name order
set spare_pool {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set busy 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {[string match spare_low_* [$net getName]]} {
        dict set tie_nets [$net getName] $net
      }
    }
  }
  if {$busy} continue
  dict lappend spare_pool [[$inst getMaster] getName] $inst
}
foreach master [dict keys $spare_pool] {
  set named {}
  foreach inst [dict get $spare_pool $master] {
    lappend named [list [$inst getName] $inst]
  }
  dict set spare_pool $master [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
  puts "eco: [llength [dict get $spare_pool $master]] free spares of $master"
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 0
}
set eco_used {}
set eco_cells {}
set eco_touched {}

# Find the order, sharer and host registers
set order_flops {}
set sharer_flops {}
set host_flops {}
set victim_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_sharer\.g_way\\?\[(\d+)\\?\]\.g_pair\\?\[(\d+)\\?\]\.g_other\.order} $name -> way other]} {
    dict set order_flops $way,$other $inst
  } elseif {[regexp {^u_sharer\.way_sharers\\?\[(\d+)\\?\]} $name -> bit]} {
    dict set sharer_flops $bit $inst
  } elseif {[regexp {^p7_host_onehot\\?\[(\d+)\\?\]} $name -> host]} {
    dict set host_flops $host $inst
  } elseif {[string match u_victim.* $name]} {
    lappend victim_cells $inst
  }
}
set ways [expr {int(sqrt([dict size $order_flops] + 0.25) + 0.5)}]
if {$ways * ($ways - 1) != [dict size $order_flops] || [dict size $sharer_flops] != 16 * $ways
    || [dict size $host_flops] != 16 || [llength $victim_cells] == 0} {
  error "eco: found [dict size $order_flops] order, [dict size $sharer_flops] sharer and\
    [dict size $host_flops] host registers and [llength $victim_cells] victim cells"
}
puts "eco: $ways ways, [llength $victim_cells] victim cells"

# Sort the victim's inputs into order bits and the constant diagonals
set order_pins {}
set diagonal_pins {}
foreach inst $victim_cells {
  set constants {}
  set way_seen {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [eco_source $iterm] driver inversions
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[string match TIEHI* [[$source getMaster] getName]]} {
      lappend constants $iterm
      continue
    }
    set key [lsearch -inline -exact [dict values $order_flops] $source]
    if {$key eq ""} continue
    set pair [lindex [dict keys $order_flops] [lsearch -exact [dict values $order_flops] $source]]
    if {$inversions % 2 != 1} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] reads the order register $pair inverted"
    }
    dict lappend order_pins $pair $iterm
    dict set way_seen [lindex [split $pair ,] 0] 1
  }

  # A constant beside the order bits of one way is that way's diagonal
  if {[llength $constants] == 0 || [dict size $way_seen] == 0} continue
  if {[dict size $way_seen] > 1} {
    error "eco: [$inst getName] mixes the order bits of ways [dict keys $way_seen] with a constant"
  }
  foreach iterm $constants {
    dict lappend diagonal_pins [dict keys $way_seen] $iterm
  }
}
for {set way 0} {$way < $ways} {incr way} {
  if {![dict exists $diagonal_pins $way]} {
    error "eco: no diagonal input of way $way found in the victim logic"
  }
  for {set other 0} {$other < $ways} {incr other} {
    if {$other != $way && ![dict exists $order_pins $way,$other]} {
      error "eco: the order register $way,$other reaches no victim input"
    }
  }
}
puts "eco: [llength [concat {*}[dict values $order_pins]]] order inputs and\
  [llength [concat {*}[dict values $diagonal_pins]]] diagonal inputs of the victim logic"

# Decode the host in cycle 6 from the host register inputs, and invert it
set host_positive {}
set host_negative {}
for {set host 0} {$host < 16} {incr host} {
  lassign [eco_source [[dict get $host_flops $host] findITerm D] {BUF|HB}] driver
  set net [$driver getNet]
  dict set host_positive $host $net
  dict set host_negative $host [eco_gate INVx1_ASAP7_75t_L [list A $net] eco_host_n$host]
}

# Return the output net of an inverter that reads a net, directly or through buffers, else NULL
proc eco_inverter_of {net} {
  set buffered {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffered [[$inst findITerm Y] getNet]
    }
  }
  foreach output $buffered {
    set found [eco_inverter_of $output]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Take both polarities of each sharer bit from its register
# The true bit's inverter can sit behind the hold buffers on QN, so the search follows
# buffers. Only the ways from split_ways on read the true bit.
set split_ways [expr {min($ways, 5)}]
set sharer_positive {}
set sharer_negative {}
dict for {bit inst} $sharer_flops {
  set low [[$inst findITerm QN] getNet]
  dict set sharer_negative $bit $low
  if {$bit < 16 * $split_ways} continue
  set high [eco_inverter_of $low]
  if {$high eq "NULL"} {
    set high [eco_gate INVx1_ASAP7_75t_L [list A $low] eco_sharer$bit]
  }
  dict set sharer_positive $bit $high
}

# Test each way against the host
# The host is one-hot, so at most one pair term of a way is high. An OR of two such terms
# is then also their XOR, which stretches the spare NAND2 cells.
set listed_low {}
set listed_high {}
for {set way 0} {$way < $ways} {incr way} {
  set pairs {}
  for {set pair 0} {$pair < 8} {incr pair} {
    set first [expr {16 * $way + 2 * $pair}]
    set second [expr {$first + 1}]
    if {$way < $split_ways} {
      lappend pairs [eco_gate OAI22x1_ASAP7_75t_L [list \
        A1 [dict get $sharer_negative $first] A2 [dict get $host_negative [expr {2 * $pair}]] \
        B1 [dict get $sharer_negative $second] B2 [dict get $host_negative [expr {2 * $pair + 1}]]] \
        eco_pair${way}_$pair]
    } else {
      lappend pairs [eco_gate AOI22x1_ASAP7_75t_L [list \
        A1 [dict get $sharer_positive $first] A2 [dict get $host_positive [expr {2 * $pair}]] \
        B1 [dict get $sharer_positive $second] B2 [dict get $host_positive [expr {2 * $pair + 1}]]] \
        eco_pair_n${way}_$pair]
    }
  }

  if {$way < $split_ways} {

    # Combine high pair terms into the way's low listed signal
    set quads {}
    for {set index 0} {$index < 4} {incr index} {
      lappend quads [eco_gate NOR2x1_ASAP7_75t_L [list A [lindex $pairs [expr {2 * $index}]] \
        B [lindex $pairs [expr {2 * $index + 1}]]] eco_quad_n${way}_$index]
    }
    set halves {}
    for {set index 0} {$index < 2} {incr index} {
      lappend halves [eco_gate XOR2x1_ASAP7_75t_L [list A [lindex $quads [expr {2 * $index}]] \
        B [lindex $quads [expr {2 * $index + 1}]]] eco_half${way}_$index]
    }
    dict set listed_low $way [eco_gate NOR2x1_ASAP7_75t_L [list A [lindex $halves 0] B [lindex $halves 1]] \
      eco_listed_n$way]
  } else {

    # Combine low pair terms into the way's high listed signal
    set quads {}
    for {set index 0} {$index < 4} {incr index} {
      set master [expr {[llength [dict get $spare_pool XOR2x1_ASAP7_75t_L]] > 0 ? "XOR2x1_ASAP7_75t_L" : "NAND2x1_ASAP7_75t_L"}]
      lappend quads [eco_gate $master [list A [lindex $pairs [expr {2 * $index}]] \
        B [lindex $pairs [expr {2 * $index + 1}]]] eco_quad${way}_$index]
    }
    set halves {}
    for {set index 0} {$index < 2} {incr index} {
      lappend halves [eco_gate NOR2x1_ASAP7_75t_L [list A [lindex $quads [expr {2 * $index}]] \
        B [lindex $quads [expr {2 * $index + 1}]]] eco_half_n${way}_$index]
    }
    dict set listed_halves $way $halves
    dict set listed_high $way [eco_gate AOI22x1_ASAP7_75t_L [list A1 [lindex $halves 0] A2 [lindex $halves 1]] \
      eco_listed$way]
  }
}

# Test whether every way lists the host
# The tree takes the low listed signals of the first ways and the high ones of the rest.
set level {}
foreach way [dict keys $listed_low] {
  lappend level [list low [dict get $listed_low $way]]
}
foreach way [dict keys $listed_high] {
  lappend level [list high [dict get $listed_high $way]]
}
set stage 0
while {[llength $level] > 1} {
  set next {}
  foreach {first second} $level {
    if {$second eq ""} {
      lappend next $first
      continue
    }
    lassign $first first_kind first_net
    lassign $second second_kind second_net
    if {$first_kind eq "low" && $second_kind eq "low"} {
      lappend next [list high [eco_gate NOR2x1_ASAP7_75t_L [list A $first_net B $second_net] eco_all${stage}_[llength $next]]]
    } elseif {$first_kind eq "high" && $second_kind eq "high"} {
      lappend next [list low [eco_gate AOI22x1_ASAP7_75t_L [list A1 $first_net A2 $second_net] eco_all_n${stage}_[llength $next]]]
    } else {
      set low_net [expr {$first_kind eq "low" ? $first_net : $second_net}]
      set high_net [expr {$first_kind eq "low" ? $second_net : $first_net}]
      set inverted [eco_gate INVx1_ASAP7_75t_L [list A $high_net] eco_all_i${stage}_[llength $next]]
      lappend next [list high [eco_gate NOR2x1_ASAP7_75t_L [list A $low_net B $inverted] eco_all${stage}_[llength $next]]]
    }
  }
  set level $next
  incr stage
}
lassign [lindex $level 0] all_kind all_net
if {$all_kind eq "low"} {
  set all_net [eco_gate INVx1_ASAP7_75t_L [list A $all_net] eco_all_listed]
}

# Exclude the listed ways unless every way is listed, into the spare flops
set clock [[$block findBTerm clk] getNet]
set excluded_low {}
for {set way 0} {$way < $ways} {incr way} {
  if {[dict exists $listed_low $way]} {
    set excluded [eco_gate NOR2x1_ASAP7_75t_L [list A [dict get $listed_low $way] B $all_net] eco_excluded_d$way]
  } else {
    set halves [dict get $listed_halves $way]
    set excluded [eco_gate AOI22x1_ASAP7_75t_L [list A1 [lindex $halves 0] A2 [lindex $halves 1] \
      B1 $all_net B2 $all_net] eco_excluded_d$way]
  }
  dict set excluded_low $way [eco_gate SDFHx1_ASAP7_75t_L [list D $excluded] eco_excluded_n$way]
}

# Let an excluded way beat every way, and drop its own diagonal
dict for {pair pins} $order_pins {
  lassign [split $pair ,] way other
  set order_low [[[dict get $order_flops $pair] findITerm QN] getNet]
  set master [expr {[llength [dict get $spare_pool NAND2x1_ASAP7_75t_L]] > 0 ? "NAND2x1_ASAP7_75t_L" : "AOI22x1_ASAP7_75t_L"}]
  set pins_a [expr {$master eq "NAND2x1_ASAP7_75t_L" ? {A B} : {A1 A2}}]
  set masked [eco_gate $master [list [lindex $pins_a 0] $order_low [lindex $pins_a 1] [dict get $excluded_low $other]] \
    eco_not_more${way}_$other]
  foreach iterm $pins {
    eco_move $iterm $masked
  }
}
# Move a diagonal's own buffer to the new signal, else its pins
dict for {way pins} $diagonal_pins {
  set nets {}
  foreach iterm $pins {
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  dict for {name net_pins} $nets {
    set net [$block findNet $name]
    set driver [lindex [lmap candidate [$net getITerms] {
      expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]
    set loads [lmap candidate [$net getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength $loads] == [llength $net_pins]} {
      eco_move [[$driver getInst] findITerm A] [dict get $excluded_low $way]
      continue
    }
    foreach iterm $net_pins {
      eco_move $iterm [dict get $excluded_low $way]
    }
  }
}

# Keep the unused spares and their ties untouched
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}
dict for {master insts} $spare_pool {
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}
puts "eco: spares used $eco_used"
puts "eco: [llength $eco_cells] spare cells connected"

# Report the changed paths on placement estimates
estimate_parasitics -placement
utl::redirectFileBegin $out/reports/eco_netlist.rpt
report_checks -path_delay max -through [get_nets eco_not_more*] -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_pins -of_objects [get_cells $eco_cells] -filter "direction == input"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_nets eco_not_more*] -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd
write_db $out/6_eco_netlist.odb
puts "eco: wrote $out/6_eco_netlist.odb"

# Drop the wires of every touched net and route them again
# The spares were placed and fixed with the base, so no cell moves and no fill changes.
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $eco_touched] nets to route"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
detailed_route -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out/reports/eco_antennas.rpt
check_placement -verbose

# Write the database, DEF and netlist, then extract
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $physical $out/6_final.v
puts "eco: wrote $out/6_final.odb, .def and .v"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
utl::redirectFileBegin $out/reports/eco_final.rpt
report_checks -path_delay max -through [get_nets eco_not_more*] -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_pins -of_objects [get_cells $eco_cells] -filter "direction == input"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_nets eco_not_more*] -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
utl::redirectFileEnd
puts "eco: wrote $out/6_final.spef and $out/reports/eco_final.rpt"
