# Clock gate balancing

# List the registers below a clock net, through the tree's buffers
proc balance_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# Find the pin above which a delay buffer moves every register of a group and nothing else.
# A gate's group starts at its clock pin. The ungated registers start at the highest tree
# buffer that has no gate below it.
proc balance_group_pin {group} {
  set block [ord::get_db_block]
  if {$group ne "ungated"} {
    return [[$block findInst $group] findITerm CLK]
  }
  set root [[$block findBTerm clk] getNet]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set gated 0
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] && !$gated} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set name [[[$load getInst] getMaster] getName]
        if {[string match ICG* $name]} {
          set gated 1
        } elseif {[string match BUF* $name] && [[[$load getInst] findITerm Y] getNet] ne "NULL"} {
          lappend nets [[[$load getInst] findITerm Y] getNet]
        }
      }
    }
    if {!$gated} {
      return $iterm
    }
  }
  error "balance: no buffer on clk feeds the ungated registers alone"
}

# Mean slow-corner latency of each group of registers, in ps
proc balance_means {groups} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : "ungated"}]
    dict lappend sums $group [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {group values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Delay the early groups one buffer at a time until every group is within the tolerance of
# the latest group as first measured. The target stays fixed, since a group that overshoots
# would otherwise become the new target and the rounds would ratchet upward. Each round legalizes first, because the legalizer moves tree buffers far
# enough to shift a group by 20 ps or more.
proc balance_clock_gates {buffer tolerance rounds} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach register [balance_registers [[$inst findITerm GCLK] getNet]] {
      dict set groups $register [$inst getName]
    }
  }

  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set means [balance_means $groups]
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set line [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "]
    puts "balance: round $round, mean latency (ps) $line"

    set inserted 0
    dict for {group mean} $means {
      if {$mean >= $latest - $tolerance} continue
      set pin [balance_group_pin $group]
      set inst [$pin getInst]
      set pin_name [$inst getName]/[[$pin getMTerm] getName]
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -load_pins [list $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_balance_$count -net_name clknet_balance_$count
      incr count
      incr inserted
    }
    if {!$inserted} {
      puts "balance: $count delay buffers, groups within $tolerance ps"
      return
    }
  }
  puts "balance: stopped after $rounds rounds with $count delay buffers"
}
