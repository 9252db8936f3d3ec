# Useful skew by threshold-voltage swaps on clock buffers, on a routed database
#
# A register that misses setup can see the clock later, or the register that launches the
# path earlier; a hold miss wants the opposite. Where the data path has no faster or
# slower cell left, a buffer of the clock tree above one of the two registers takes
# another threshold voltage of the same size: the layouts differ only in the implant
# layers, so every cell keeps its place and every wire stays. At the top, the input
# egr_ready met the egress port registers 122 ps before the mean clock arrival that its
# budget counts from, through seven SLVT cells (run so-top-r10, setup -20.7 ps); their
# leaf buffers alone, LVT to RVT, gave +12 ps at the slow corner on sign-off's extraction
# and left hold as it was (probe on top-r10).
#
# A buffer is a candidate only if everything that it clocks is a register through buffers
# alone (no clock gate, partition pin or port below it) and at most 1,000 of them. A swap
# stays only if the failing endpoint gains at least 0.5 ps and, for the registers below
# the buffer, the worst setup and hold into them and out of them do not fall below the
# margins (or below what they were), and a port register stays within 45 ps of the port
# registers' mean arrival (or comes closer to it).

# Registers on port paths
# The scan ports count as well, since sign-off times them in functional mode too: the
# last register of one of the top's chains drives scan_out[22] and came 57.8 ps after the
# mean (trial so-top-r12b). The reset and the scan enable have no port budget.
proc port_registers {} {
  set registers {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(rst_n|scan_en)} [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[llength [get_pins -quiet $name/CLK]] && ![string match *icg $name]} {
        dict set registers $name 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $registers]
}

proc clock_buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV)} $master] && [regexp {_ASAP7_75t_(SL|L|R)$} $master]}]
}

# The clock buffers above a register's clock pin, from its leaf upward, to the first cell
# that is not a buffer (a clock gate, a port or the tree's root)
proc clock_cells_above {name} {
  set cells {}
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    return $cells
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![clock_buffer_cell $inst]} break
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# The registers that a clock buffer drives through buffers alone, or "" if anything else
# (a clock gate, a partition's pin, a port) is below it or more than 1,000 registers are
proc clock_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[clock_buffer_cell $load]} {
        lappend queue $load
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]] \
          && ![[$load getMaster] isBlock]} {
        lappend sinks [$load getName]
      } else {
        return ""
      }
    }
    if {[llength $sinks] > 1000} {
      return ""
    }
  }
  return $sinks
}

proc worst_of {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst setup and hold into and out of a set of registers, and their clock arrivals
proc sink_timing {sinks} {
  set data {}
  set clocks {}
  foreach name $sinks {
    lappend clocks [get_pins $name/CLK]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend data $pin
      }
    }
  }
  return [list \
    [worst_of [find_timing_paths -to $data -path_delay max]] \
    [worst_of [find_timing_paths -from $clocks -path_delay max]] \
    [worst_of [find_timing_paths -to $data -path_delay min]] \
    [worst_of [find_timing_paths -from $clocks -path_delay min]]]
}

proc clock_arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}

proc vt_step {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set target [[ord::get_db] findMaster $base[lindex $order $index]]
  return [expr {$target eq "NULL" ? "" : $target}]
}

# The instance of a register's pin, or "" for a port
proc pin_cell {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc endpoint_slack {pin kind} {
  return [worst_of [find_timing_paths -to $pin -path_delay $kind]]
}

# One swap on a clock buffer, kept only under the rules above
proc try_clock_swap {inst direction endpoint kind setup_margin hold_margin ports port_mean} {
  set target [vt_step $inst $direction]
  if {$target eq ""} {
    return 0
  }
  set sinks [clock_sinks $inst]
  if {![llength $sinks]} {
    return 0
  }
  set before [sink_timing $sinks]
  set port_sinks [lmap name $sinks {expr {[dict exists $ports $name] ? $name : [continue]}}]
  set arrivals [lmap name $port_sinks {clock_arrival $name}]
  set slack_before [endpoint_slack $endpoint $kind]
  set old [$inst getMaster]
  $inst swapMaster $target
  set after [sink_timing $sinks]
  set keep [expr {[endpoint_slack $endpoint $kind] >= $slack_before + 0.5}]
  foreach old_value $before new_value $after margin [list $setup_margin $setup_margin $hold_margin $hold_margin] {
    if {$new_value < min($old_value, $margin)} {
      set keep 0
    }
  }
  foreach name $port_sinks arrival $arrivals {
    set offset [expr {abs([clock_arrival $name] - $port_mean)}]
    if {$offset > max(45.0, abs($arrival - $port_mean))} {
      set keep 0
    }
  }
  if {!$keep} {
    $inst swapMaster $old
  }
  return $keep
}

# Rounds over the endpoints that still miss, each taking at most one swap per endpoint
proc clock_skew_swaps {tag setup_margin hold_margin ports} {
  set port_mean [expr {[tcl::mathop::+ {*}[lmap name $ports {clock_arrival $name}]] / [llength $ports]}]
  set port_set [dict create]
  foreach name $ports {
    dict set port_set $name 1
  }
  set swapped 0
  for {set round 0} {$round < 8} {incr round} {
    set count 0
    set tried [dict create]
    foreach kind {max min} {
      # The paths are read before any swap, since a swap leaves the timer's paths stale.
      set misses {}
      foreach path [find_timing_paths -path_delay $kind -group_path_count 300 -endpoint_path_count 1 -slack_max 0.0] {
        lappend misses [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
      }
      foreach {endpoint_name start_name} $misses {
        set endpoint [get_pins -quiet $endpoint_name]
        if {$endpoint eq ""} {
          set endpoint [get_ports $endpoint_name]
        }
        set capture [pin_cell $endpoint_name]
        set launch [pin_cell $start_name]
        set capture_cells [expr {$capture eq "" ? {} : [clock_cells_above $capture]}]
        set launch_cells [expr {$launch eq "" ? {} : [clock_cells_above $launch]}]
        set shared [lmap cell $capture_cells {expr {$cell in $launch_cells ? $cell : [continue]}}]
        set candidates {}
        foreach cell $capture_cells {
          if {$cell ni $shared} {
            lappend candidates $cell [expr {$kind eq "max" ? "slower" : "faster"}]
          }
        }
        foreach cell $launch_cells {
          if {$cell ni $shared} {
            lappend candidates $cell [expr {$kind eq "max" ? "faster" : "slower"}]
          }
        }
        foreach {cell direction} $candidates {
          # A buffer tried once in a round is not tried again for another endpoint in it.
          set key "[$cell getName] $direction"
          if {[dict exists $tried $key]} continue
          dict set tried $key 1
          if {[try_clock_swap $cell $direction $endpoint $kind $setup_margin $hold_margin $port_set $port_mean]} {
            incr count
            break
          }
        }
      }
    }
    incr swapped $count
    puts [format "%s: clock round %d, %d clock buffers swapped, setup %.1f ps, hold %.1f ps" \
      $tag $round $count [worst_slack -max] [worst_slack -min]]
    if {!$count} break
  }
  return $swapped
}
