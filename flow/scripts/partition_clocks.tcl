# Partitions' clock pins at the top
#
# A partition's registers must see the clock within 30 ps of the top's register mean
# (integration notes), since both sides' port budgets count from their own means. The tree
# builder takes the partitions' clock pins for plain sinks, and the partitions sit far
# apart: on the routed top of run top-r12 their pins saw clk from 186.5 ps (u_lane2) to
# 259.4 ps (u_lane3) at the slow corner, and their registers lay from 10.7 ps before to
# 65.6 ps after the top's register mean (run clock-r12). The tree cells above those pins
# are shared between partitions, so the balancing, which delays only whole early cones,
# cannot move one partition alone.
# Here each partition counts as its clock pin's arrival plus its insertion delay
# (balance_read_insertion, flow/scripts/clock_balance.tcl), and a partition earlier than
# the target by more than the tolerance gets a chain of buffers right in front of its clock
# pin, as many as come closest to the target without passing it by more than the
# tolerance. The target is the latest partition, or the top's register mean where that is
# later (with_top), taken once before the first pass: a target taken again at each pass
# chased the buffers' own overshoot, and on a top placed on views from the partitions'
# clock-tree databases the latest partition then rose from 141.6 to 174.4 ps after the
# top's mean in three passes (11 buffers, a trial of this stage). delay_top_registers then puts buffers in front of clock_common while the top's
# register mean is earlier than the partitions' mean by more than the tolerance.
# The edit hooks open and close each pass of changes (an incremental global route at the
# global-route stage), and the estimate refreshes the parasitics after it.

proc partition_arrivals {clock} {
  global balance_insertion
  set found [dict create]
  foreach name [lsort [array names balance_insertion]] {
    set pin [get_pins $name]
    set clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
    if {[get_name $clock] ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "partition_clocks: no clock arrival at $name"
    }
    dict set found $name [expr {$arrival + $balance_insertion($name)}]
  }
  if {![dict size $found]} {
    error "partition_clocks: no partition clock pin of [get_name $clock]"
  }
  return $found
}

proc top_register_mean {clock} {
  set registers [lindex [balance_arrivals $clock] 0]
  return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
}

proc report_partitions {clock what} {
  set arrivals [partition_arrivals $clock]
  set top_mean [top_register_mean $clock]
  set items {}
  dict for {pin arrival} $arrivals {
    lappend items [format "%s %+.1f (pin %.1f)" [lindex [split $pin /] 0] [expr {$arrival - $top_mean}] \
      [get_property [get_pins $pin] arrival_max_rise]]
  }
  puts [format "partition_clocks: %s, %s: top registers %.1f ps, partitions from the top's mean: %s" \
    [get_name $clock] $what $top_mean [join $items ", "]]
}

# A chain of count buffers in front of a pin, each new one between the pin and the last
proc buffers_in_front {pin count cell prefix} {
  global partition_clock_index
  if {![info exists partition_clock_index]} {
    set partition_clock_index 0
  }
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_$partition_clock_index -net_name ${prefix}_net_$partition_clock_index
    incr partition_clock_index
  }
}

proc delay_partition_pins {clock_name tolerance cell buffer_delay open_edit close_edit with_top} {
  set clock [get_clocks $clock_name]
  report_partitions $clock "before the partitions' pins"
  set total 0
  set arrivals [partition_arrivals $clock]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  if {$with_top} {
    set target [expr {max($target, [top_register_mean $clock])}]
  }
  puts [format "partition_clocks: target %.1f ps" $target]
  for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [partition_arrivals $clock]
    set counts [dict create]
    dict for {pin arrival} $arrivals {
      set early [expr {$target - $arrival}]
      set count [expr {int(round($early / $buffer_delay))}]
      if {$count * $buffer_delay > $early + $tolerance} {
        incr count -1
      }
      if {$early > $tolerance && $count > 0} {
        dict set counts $pin $count
      }
    }
    if {![dict size $counts]} break
    eval $open_edit
    dict for {pin count} $counts {
      buffers_in_front $pin $count $cell clkpart
      incr total $count
    }
    eval $close_edit
    # The delay of one buffer as measured, for the next pass
    set measured {}
    set after [partition_arrivals $clock]
    dict for {pin count} $counts {
      lappend measured [expr {([dict get $after $pin] - [dict get $arrivals $pin]) / $count}]
    }
    set buffer_delay [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
    puts [format "partition_clocks: pass %d, %d buffers in front of %d partition pins, %.1f ps each" \
      $pass [tcl::mathop::+ {*}[dict values $counts]] [dict size $counts] $buffer_delay]
  }
  report_partitions $clock "after $total buffers at the partitions' pins"
  return $total
}

proc delay_top_registers {clock_name tolerance cell buffer_delay open_edit close_edit} {
  set clock [get_clocks $clock_name]
  set common ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_common* [$inst getName]]} {
      set common $inst
    }
  }
  if {$common eq ""} {
    error "partition_clocks: no clock_common buffer"
  }
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [dict values [partition_arrivals $clock]]
    set partition_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set top_mean [top_register_mean $clock]
    set early [expr {$partition_mean - $top_mean}]
    set count [expr {int(round($early / $buffer_delay))}]
    if {$early <= $tolerance || $count <= 0} break
    lassign [[$common findITerm A] getAvgXY] found x y
    eval $open_edit
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$common getName]/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clk_delay
    }
    eval $close_edit
    incr total $count
    set buffer_delay [expr {max(5.0, ([top_register_mean $clock] - $top_mean) / $count)}]
    puts [format "partition_clocks: pass %d, %d buffers in front of %s, %.1f ps each" \
      $pass $count [$common getName] $buffer_delay]
  }
  report_partitions $clock "after $total buffers in front of [$common getName]"
  return $total
}
