# Scan flop swap and chain stitching by odb
#
# Every flop but the reset synchronizers becomes an SDFH cell at the floorplan, with SE on
# scan_en. After global placement the flops of each clock domain are cut into chains by
# location. SDFH has only QN, so every chain inverts at each stage.

proc is_flop {inst} {
  return [regexp {^(DFFHQN|DFFLQN|SDFH|SDFL|DFFASRHQN)x} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# The clock port that reaches a register, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set net [pin_net $driver $pin]
        break
      }
    }
  }
  return ""
}

# A reset synchronizer (spe_reset_sync) starts with asynchronously reset flops named
# stage<n>_n, and all its flops share their hierarchical prefix. Other asynchronously reset
# flops have no scan twin and stay as they are.
proc reset_sync_prefixes {} {
  set prefixes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [regexp {^(.*[./])stage[0-9]+_n\$} $name -> prefix]} {
      dict set prefixes $prefix 1
    }
  }
  return [dict keys $prefixes]
}

proc off_chain {inst prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set prefixes [reset_sync_prefixes]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
      continue
    }
    if {[off_chain $inst $prefixes]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept $kept reset synchronizer flops off the chains"
  return $swapped
}

# The chains of each clock domain must hold its flops, which is known at the swap already.
proc scan_capacity {domains max_length} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      dict incr counts [clock_root $inst]
    }
  }
  dict for {domain count} $counts {
    if {![dict exists $domains $domain]} {
      error "scan: $count scan flops on $domain, which has no chain"
    }
    set capacity [expr {[llength [dict get $domains $domain]] * $max_length}]
    puts "scan: $count flops on $domain, chains hold $capacity"
    if {$count > $capacity} {
      error "scan: $count flops on $domain need chains of [expr {int(ceil(double($count) / [llength [dict get $domains $domain]]))}], over $max_length"
    }
  }
  return $counts
}

# Rows of flops by their distance from the pin edge, each row swept in the other direction
# from the one before.
proc sweep {insts band edge_y rising} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(abs([microns $y] - $edge_y) / $band)}]
    lappend keyed [list $row $x $inst]
  }
  set rows [lsort -integer -index 0 [expr {$rising ? "-increasing" : "-decreasing"}] [lsort -integer -index 1 $keyed]]
  set order {}
  set previous -1
  set forward 1
  set row_items {}
  foreach item [concat $rows [list {-1 0 {}}]] {
    if {[lindex $item 0] != $previous && [llength $row_items]} {
      foreach entry [expr {$forward ? $row_items : [lreverse $row_items]}] {
        lappend order $entry
      }
      set forward [expr {!$forward}]
      set row_items {}
    }
    set previous [lindex $item 0]
    if {[lindex $item 2] ne ""} {
      lappend row_items [lindex $item 2]
    }
  }
  return $order
}

# A chain covers one vertical slab. It leaves the pin edge in the slab's west half and
# comes back in its east half, so both of its ends lie near the scan pins.
proc chain_order {insts band edge_y} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  return [concat [sweep [lrange $by_x 0 [expr {$half - 1}]] $band $edge_y 1] \
    [sweep [lrange $by_x $half end] $band $edge_y 0]]
}

# A synchronizer's first stage samples a flop of another clock domain, through the inverter
# that a QN-only flop needs and any buffers (top-r9: u_request_sync.stage1, behind an
# inverter, ended chain 20, and sign-off's crossings check failed the synchronizer).
proc samples_other_domain {inst domain} {
  set net [pin_net $inst D]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[is_flop $driver]} {
      return [expr {[clock_root $driver] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return 0
}

proc output_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# Move a scan output port off the constant that the RTL ties it to.
# A scan output port leaves its tie-off behind: the old net and whatever drove it (a tie
# cell, or a buffer from a tie) go too, so that the netlist does not drive the port twice.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc release_port {bterm} {
  set old [$bterm getNet]
  $bterm disconnect
  remove_dead_net $old
}

proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# domains: {clock {chain numbers}}. Every scan pin is on one edge, the south or the north.
proc scan_stitch {domains max_length band} {
  set block [ord::get_db_block]
  set prefixes [reset_sync_prefixes]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      dict lappend flops [clock_root $inst] $inst
    }
  }
  foreach domain [dict keys $flops] {
    if {![dict exists $domains $domain]} {
      error "scan: [llength [dict get $flops $domain]] scan flops on $domain, which has no chain"
    }
  }
  set report {}
  set pin [lindex [[$block findBTerm "scan_in\[[lindex [dict values $domains] 0 0]\]"] getBPins] 0]
  set die [$block getDieArea]
  set edge_y [microns [expr {[[$pin getBBox] yMin] <= [$die yMin] ? [$die yMin] : [$die yMax]}]]
  dict for {domain chains} $domains {
    set order [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
      [dict get $flops $domain]]
    set count [llength $order]
    set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
    if {$per_chain > $max_length} {
      error "scan: $count flops on $domain need chains of $per_chain, over $max_length"
    }
    set start 0
    foreach chain $chains {
      set members [chain_order [lrange $order $start [expr {$start + $per_chain - 1}]] $band $edge_y]
      incr start $per_chain
      set last [lindex $members end]
      if {[samples_other_domain $last $domain]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
      }
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
      }
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }
      # A scan output keeps the buffer that synthesis put behind its tie, which now takes
      # the chain's end and moves to the pin. Released with its tie, the lane's scan_out[1]
      # met the last flop's output and an inverter with no buffer between (run so-lane-r8).
      set port [$block findBTerm "scan_out\[$chain\]"]
      set buffer [port_buffer $port]
      if {$buffer ne ""} {
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        remove_dead_net $old
        lassign [$port getFirstPinLocation] found x y
        set core [$block getCoreArea]
        set master [$buffer getMaster]
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
          [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      } else {
        release_port $port
        $port connect $previous
      }
      lappend report "chain $chain on $domain: [llength $members] flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
      dict set ::scan_lengths $chain [llength $members]
    }
  }
  puts [join $report \n]
  return $report
}
