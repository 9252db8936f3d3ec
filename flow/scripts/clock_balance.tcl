# Clock latency balancing after the tree builder
#
# The tree builder balances the free branch of a partition's clock against the trees
# below its clock gates with chains of delay buffers (CTS-0033), and misjudges them: in
# the lane its chains put free registers 110 ps after the gated registers that they feed,
# and the registers' clock arrivals spread from 263 to 435 ps at the slow corner (run
# cts-probe-3). This step evens the arrivals out towards their mean, with the stage's
# parasitic estimate:
#  - a delay buffer goes where every register below it still sees the clock no earlier
#    than the mean less the tolerance once it and the buffers removed above it are gone;
#  - buffers go in front of the highest tree cell whose whole cone sits early, as many
#    as keep its latest register within the tolerance above the mean.
# Clock gates, SRAM clock buffers and the registers themselves are not touched. The
# mean is kept, so that the views' clock latency, to which the top's tree is balanced,
# stays where it was.

proc balance_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc balance_in_iterm {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc balance_is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

# Tree cells in order from the clock port outwards, with each one's parent, children
# and the sink pins that it drives
proc balance_walk {port} {
  global balance_parent balance_children balance_sinks
  array unset balance_parent
  array unset balance_children
  array unset balance_sinks
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_balance: no port $port"
  }
  set order {}
  set queue [list [list [$bterm getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[balance_is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        set name [$inst getName]
        lappend order $name
        set balance_parent($name) $parent
        set balance_children($name) {}
        set balance_sinks($name) {}
        if {$parent ne ""} {
          lappend balance_children($parent) $name
        }
        set out [balance_out_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out $name]
        }
      } elseif {$parent ne ""} {
        lappend balance_sinks($parent) "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $order
}

# Earliest and latest late rising arrival among the sinks below each tree cell
proc balance_cones {order} {
  global balance_children balance_sinks balance_low balance_high
  array unset balance_low
  array unset balance_high
  foreach name [lreverse $order] {
    set low 1e9
    set high -1e9
    foreach sink $balance_sinks($name) {
      set arrival [get_property [get_pins $sink] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    foreach child $balance_children($name) {
      set low [expr {min($low, $balance_low($child))}]
      set high [expr {max($high, $balance_high($child))}]
    }
    set balance_low($name) $low
    set balance_high($name) $high
  }
}

proc balance_stats {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_balance: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [list $count [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

proc balance_report {clock what} {
  lassign [balance_stats $clock] count low mean high
  puts [format "clock_balance: %s, %s: %d clock pins, min %.1f mean %.1f max %.1f ps" \
    [get_name $clock] $what $count $low $mean $high]
  return $mean
}

# Arrivals are the latest over the loaded corners, the slow one's. estimate is the command
# that refreshes the parasitics after each edit.
proc balance_clock {clock_name tolerance buffer_cell buffer_delay estimate} {
  global balance_parent balance_low balance_high
  set clock [get_clocks $clock_name]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set target [balance_report $clock "before"]
  set block [ord::get_db_block]

  # Late cones
  set removed 0
  for {set round 0} {$round < 3} {incr round} {
    set order [balance_walk $port]
    balance_cones $order
    array unset shift
    set marked {}
    foreach name $order {
      set parent $balance_parent($name)
      set up [expr {$parent eq "" ? 0.0 : $shift($parent)}]
      set shift($name) $up
      if {[string match delaybuf* $name]} {
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
          - [get_property [get_pins $name/A] arrival_max_rise]}]
        if {$balance_low($name) - $up - $delay >= $target - $tolerance} {
          lappend marked $name
          set shift($name) [expr {$up + $delay}]
        }
      }
    }
    if {![llength $marked]} break
    remove_buffers {*}$marked
    incr removed [llength $marked]
    eval $estimate
  }
  balance_report $clock "after removing $removed delay buffers"

  # Early cones
  set order [balance_walk $port]
  balance_cones $order
  array unset shift
  set inserts {}
  foreach name $order {
    set parent $balance_parent($name)
    set up [expr {$parent eq "" ? 0.0 : $shift($parent)}]
    set low [expr {$balance_low($name) + $up}]
    set high [expr {$balance_high($name) + $up}]
    set room [expr {min($target - $tolerance - $low, $target + $tolerance - $high)}]
    set count [expr {$room > 0 ? int(floor($room / $buffer_delay)) : 0}]
    if {$low < $target - $tolerance && $count > 0} {
      lappend inserts $name $count
      set up [expr {$up + $count * $buffer_delay}]
    }
    set shift($name) $up
  }
  set index 0
  foreach {name count} $inserts {
    set iterm [balance_in_iterm [$block findInst $name]]
    set pin "$name/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbal_$index -net_name clkbal_net_$index
      incr index
    }
  }
  eval $estimate
  balance_report $clock "after adding $index buffers in front of [expr {[llength $inserts] / 2}] cells"
  return [list $removed $index]
}
