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
# stays where it was. At the top, a partition's clock pin counts as a register that
# sees the clock later by the partition's insertion delay.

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

# Takes a buffer out of the tree: its loads move to its input net.
proc balance_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [balance_out_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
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
  global balance_children balance_sinks balance_low balance_high balance_insertion
  array unset balance_low
  array unset balance_high
  foreach name [lreverse $order] {
    set low 1e9
    set high -1e9
    foreach sink $balance_sinks($name) {
      set arrival [get_property [get_pins $sink] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      if {[info exists balance_insertion($sink)]} {
        set arrival [expr {$arrival + $balance_insertion($sink)}]
      }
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

# Insertion delay behind each partition clock pin, as inst/pin, for the partitions' slow
# views. The view gives the earliest and the latest register of the partition (min and
# max clock tree path), and the midpoint stands for its registers' mean arrival.
proc balance_read_insertion {} {
  global balance_insertion
  array unset balance_insertion
  foreach name $::env(FLOW_BLOCKS) {
    set file [open build/$name/views/${name}_slow.lib]
    set pin ""
    set type ""
    array unset paths
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
      } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
      } elseif {$type ne "" && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
        set paths($pin,$type) $value
        set type ""
      }
    }
    close $file
    foreach key [array names paths *,max] {
      set pin [lindex [split $key ,] 0]
      if {![info exists paths($pin,min)]} {
        error "clock_balance: $name pin $pin has no min_clock_tree_path"
      }
      foreach inst [macros_of $name] {
        set balance_insertion([$inst getName]/$pin) [expr {($paths($pin,min) + $paths($pin,max)) / 2.0}]
      }
    }
  }
}

# Register clock arrivals, and partition registers as their clock pin plus the insertion
proc balance_arrivals {clock} {
  global balance_insertion
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[info exists balance_insertion([get_full_name $pin])]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_balance: no clock arrival at [get_full_name $pin]"
    }
    lappend registers $arrival
  }
  set partitions {}
  foreach name [array names balance_insertion] {
    set pin [get_pins $name]
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_name $pin_clock]
    }
    if {[get_name $clock] ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_balance: no clock arrival at $name"
    }
    lappend partitions [expr {$arrival + $balance_insertion($name)}]
  }
  return [list $registers $partitions]
}

proc balance_stats {clock} {
  set arrivals [concat {*}[balance_arrivals $clock]]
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
  balance_read_insertion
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
