# Late change on the signed-off lane: the logic that the coefficient gains change is copied
# from the patched lane's netlist into a copy of the lane's final database, placed in the
# gaps next to the cells it connects to, stitched into the scan chains and repaired. The
# nets that changed, and those whose low wires lie on changed cells, are routed again, while
# every other net keeps its wires and the unchanged cells keep their places.
# ECO_STEP=edit writes edited.odb with the guides and the list of kept nets, route writes
# routed.odb and routed.def, flow/eco_repair.py writes repaired.odb from them, and final
# writes the hand-off files from repaired.odb.

source flow/scripts/common.tcl
source flow/scripts/checks.tcl
source flow/scripts/scan.tcl
source flow/scripts/clock_swap.tcl

set build_dir $::env(ECO_BUILD)
file mkdir $build_dir/reports
set top_layer $::env(MAX_LAYER)

# Extraction in a session of its own, which reads a saved database and writes a SPEF,
# because extract_parasitics rewrites every routed wire of the database it reads.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# The routed DEF into a database, in a session that holds nothing else
if {[info exists ::env(ECO_ROUTED_DEF)]} {
  read_physical_views
  read_def $::env(ECO_ROUTED_DEF)
  write_db $::env(ECO_ROUTED)
  exit
}

proc timing_setup {} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

proc read_spef_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_to {database spef} {
  exec env ECO_EXTRACT=$database ECO_SPEF=$spef openroad -no_init -no_splash -exit \
    flow/scripts/eco_gain.tcl >@ stdout 2>@ stderr
}

# The database keeps the brackets of an escaped Verilog name escaped, and a bus bit plain.
proc find_named {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc inst_of {name} {
  set inst [find_named Inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# Each net's connections, and the cell, place and orientation of the instances on it
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

switch $::env(ECO_STEP) {
  edit {
    source $build_dir/edit.tcl
    read_db $::env(ECO_START)
    read_timing_views
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    timing_setup
    set_dont_use $::env(DONT_USE_CELLS)
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Timing of the signed-off layout, from its own extraction
    read_spef_corners $::env(ECO_START_SPEF)
    timing_setup
    read_spef_corners $::env(ECO_START_SPEF)
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    puts [format "eco: signed-off lane, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
    set old_port_registers [port_registers]

    # Wires of the start
    # The global router counts routed wires as blockages, and routing every net again over
    # them overflowed: neither an incremental nor a full route of the edited lane had ended
    # after 10 minutes, where the lane without wires routes in 10 seconds. The edit works
    # without wires, and the route step gives the kept nets their wires back from this DEF.
    remove_fillers
    write_def $build_dir/start.def
    set routed {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set routed [$net getName] 1
        odb::dbWire_destroy $wire
      }
    }
    set before [net_signatures]
    set old_cells [dict create]
    set old_places [dict create]
    foreach inst [$block getInsts] {
      dict set old_cells [$inst getName] [[$inst getMaster] getName]
      dict set old_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }

    # Global routes of the whole lane, after each change
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment M2-$top_layer 0.25

    # New nets and cells
    foreach name $eco_nets {
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    proc key_net {key} {
      set block [ord::get_db_block]
      switch [lindex $key 0] {
        net {
          return [$block findNet [lindex $key 1]]
        }
        old {
          set net [find_named Net [lindex $key 1]]
          if {$net eq "NULL"} {
            error "eco: no net [lindex $key 1] in the database"
          }
          return $net
        }
        pin {
          lassign $key kind name pin
          set iterm [[inst_of $name] findITerm $pin]
          if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
          }
          if {[$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "eco_net_${name}_$pin"]
            $iterm connect $net
          }
          return [$iterm getNet]
        }
        port {
          # An input reaches the logic through its port buffer.
          set bterm [$block findBTerm [lindex $key 1]]
          if {$bterm eq "NULL"} {
            error "eco: no port [lindex $key 1]"
          }
          set net [$bterm getNet]
          set loads [$net getITerms]
          if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            return [[$buffer findITerm Y] getNet]
          }
          return $net
        }
      }
      error "eco: unknown connection $key"
    }
    set scan_masters {}
    set new_flops {}
    foreach item $eco_registers {
      lassign $item name master outputs
      if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        error "eco: new register $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] \
        [string map {[ \\[ ] \\]} $name]]
      foreach {pin net} [concat {*}$outputs] {
        [$inst findITerm $pin] connect [$block findNet $net]
      }
      lappend new_flops $inst
    }
    foreach item $eco_cells {
      lassign $item name master connections
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "eco: no cell $master"
      }
      set inst [odb::dbInst_create $block $cell $name]
      foreach {pin key} $connections {
        [$inst findITerm $pin] connect [key_net $key]
      }
    }

    # Inputs of new registers and the changed ends of old cones
    set detached {}
    foreach item $eco_reconnect {
      lassign $item name pin key
      set net [key_net $key]
      if {$name eq ""} {
        # An output port: its port buffer takes the new logic.
        set bterm [$block findBTerm $pin]
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          error "eco: output $pin has no port buffer"
        }
        set iterm [$driver findITerm A]
      } else {
        set iterm [[inst_of $name] findITerm $pin]
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend detached [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
    }

    # Dead logic
    # Gates whose outputs drive nothing any more go, back to the registers and ports.
    proc sweep {queue} {
      set block [ord::get_db_block]
      set swept 0
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loaded 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            set loaded 1
          }
        }
        if {$loaded || $driver eq ""} continue
        if {[[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} continue
        set busy 0
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set busy 1
          }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr swept
      }
      return $swept
    }
    set swept [sweep [lsort -unique $detached]]

    # Registers that the patched lane no longer has leave their chain, which closes over them.
    set detached {}
    foreach name $eco_removed {
      set inst [inst_of $name]
      set input [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[[$iterm getMTerm] getName] ne "SI" && ![string match BUF* [[$load getMaster] getName]]} {
          error "eco: removed register $name still drives [$load getName]"
        }
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
          lappend detached [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr swept [sweep [lsort -unique $detached]]

    puts "eco: [llength $eco_registers] registers and [llength $eco_cells] gates added,\
      [llength $eco_reconnect] cone ends reconnected, $swept dead gates and [llength $eco_removed] registers removed"

    # First places
    # Each new cell starts at the mean place of the placed cells it connects to, which puts
    # the gains next to the projection unit and the configuration registers.
    set new_cells [concat $new_flops]
    foreach item $eco_cells {
      lappend new_cells [$block findInst [lindex $item 0]]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
      set unplaced 0
      foreach inst $new_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
          if {[llength [$net getITerms]] > 40} continue
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            incr xs $x
            incr ys $y
            incr count
          }
          foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
              incr xs $x
              incr ys $y
              incr count
            }
          }
        }
        if {$count} {
          $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
          $inst setPlacementStatus PLACED
        } else {
          incr unplaced
        }
      }
      if {!$unplaced} break
    }
    set core [$block getCoreArea]
    foreach inst $new_cells {
      if {![$inst isPlaced]} {
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        $inst setPlacementStatus PLACED
      }
    }

    # Clocks of the new registers
    # A new register joins the leaf net of an old register under the same clock gate. It is
    # hooked up from its first place, so that the netlist can be checked before placement,
    # and again from its legal place (below).
    proc clock_source {net} {
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
          return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} {
          return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
          return [list pin [$inst getName] GCLK]
        }
        set net [pin_net $inst A]
      }
      return ""
    }
    set sinks [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || $inst in $new_flops} continue
      set source [clock_source [pin_net $inst CLK]]
      dict lappend sinks $source $inst
    }
    proc nearest {inst candidates} {
      return [nearest_to [$inst getLocation] $candidates]
    }
    proc nearest_to {point candidates} {
      lassign $point x y
      set best ""
      set distance 1e30
      foreach other $candidates {
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $other
        }
      }
      return $best
    }
    proc nearest_count {inst candidates count} {
      lassign [$inst getLocation] x y
      set ranked {}
      foreach other $candidates {
        lassign [$other getLocation] ox oy
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
      }
      set found {}
      foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend found [lindex $item 1]
      }
      return $found
    }
    proc hook_clocks {} {
      upvar eco_clocks eco_clocks sinks sinks
      foreach item $eco_clocks {
        lassign $item name pin source
        set inst [inst_of $name]
        if {![dict exists $sinks $source]} {
          error "eco: no old register is clocked from $source, which $name needs"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [pin_net [nearest $inst [dict get $sinks $source]] $pin]
      }
    }
    hook_clocks

    # Netlist check
    # Every cone end, register and clock of the edited lane must be proved equal to the
    # patched lane's synthesized netlist, or the stage stops. The check runs before placement
    # and again once the scan chains are joined and the timing repaired.
    proc check_netlist {when} {
      global build_dir
      write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/edit_check.v
      if {[catch {exec $::env(PYTHON) flow/eco_cones.py $build_dir/edit_check.v $::env(ECO_NEW_NETLIST) \
          --lef {*}$::env(ECO_LEFS) --liberty {*}$::env(ECO_LIBS) --check --ignore "scan_out*" \
          --work $build_dir/proof_edit} message]} {
        puts $message
        error "eco: the edited netlist $when is not the patched lane's"
      }
      puts $message
    }
    check_netlist "before placement"

    # Legalization with every old cell locked
    proc legalize {keep} {
      set locked {}
      foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $keep $name] || [dict get $keep $name] ne [[$inst getMaster] getName]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
          lappend locked $inst $status
          $inst setPlacementStatus LOCKED
        }
      }
      detailed_placement
      foreach {inst status} $locked {
        $inst setPlacementStatus $status
      }
      check_placement -verbose
    }
    # Global placement of the new cells alone
    # Legalized straight from their first places, the new cells packed solid around a few
    # points, and the global route of the lane then spent minutes on each of its overflow
    # iterations. The placer spreads them over the free sites nearby to the lane's density
    # target, with every old cell locked in place.
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }
    global_placement -density $::env(DENSITY) -skip_io -timing_driven
    foreach {inst status} $locked {
      $inst setPlacementStatus $status
    }
    legalize $old_cells

    # Clock leaves of the new registers
    # Hung on the old leaves, the new registers drove 193 register clock pins of the lane
    # past the clock slew limit once routed (run so-lane-eco-r9: 134.3 ps at the typical
    # corner, u_registers.gains[273]). They get leaf buffers of their own instead, as the
    # clock-tree stage hangs the SRAMs and splits large leaves: groups of at most 16 and at
    # most 20 um across, split along the longer side, each behind a BUFx8 at its centre that
    # is fed from the input net of the nearest old leaf buffer under the same clock or gate.
    # The old leaves keep their loads. Groups of 16 alone left one 32 um across, whose pins
    # read 47.8 ps on the estimate below.
    proc leaf_groups {sinks} {
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set count [expr {int(ceil([llength $sinks] / 16.0))}]
      if {$count == 1 && max($width, $height) > [dbu 20.0]} {
        set count 2
      }
      if {$count <= 1} {
        return [list $sinks]
      }
      set axis [expr {$width >= $height ? 1 : 2}]
      set sinks [lsort -integer -index $axis $sinks]
      set half [expr {int(round([llength $sinks] * double($count / 2) / $count))}]
      return [concat [leaf_groups [lrange $sinks 0 [expr {$half - 1}]]] [leaf_groups [lrange $sinks $half end]]]
    }
    set new_sinks [dict create]
    foreach item $eco_clocks {
      lassign $item name pin source
      set inst [inst_of $name]
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      dict lappend new_sinks $source [list $inst $x $y]
    }
    # Clock nets above port registers
    # The top is timed on the signed-off lane's views, so a port register keeps its clock
    # arrival. Two new buffers on each of the two nets above u_output.vout_valid's leaf
    # (max_length9243 and max_length9242, 13 and 7 loads against 11 and 5) put its clock
    # 22.2 ps later once routed (run eco-gain-9), and the top with four changed lanes
    # missed setup by 20.4 ps from vout_valid (run top-eco-3). A net on the clock path of a
    # port register, from its clock pin up to its clock gate or the tree's root, feeds no
    # new buffer, unless no other feed is left under the same clock or gate.
    set port_feeds [dict create]
    foreach name $old_port_registers {
      set pin [get_pins -quiet $name/CLK]
      if {$pin eq ""} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && ![dict exists $port_feeds $net]} {
        dict set port_feeds $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [pin_net [$driver getInst] A]
      }
    }
    puts "eco: [llength $old_port_registers] port registers below [dict size $port_feeds] clock nets"
    set clock_buffers 0
    set fed [dict create]
    set master [$db findMaster BUFx8_ASAP7_75t_L]
    dict for {source members} $new_sinks {
      set leaves [dict create]
      foreach other [dict get $sinks $source] {
        set driver [[pin_net $other CLK] getFirstOutput]
        if {$driver eq "NULL"} {
          error "eco: the clock pin of [$other getName] has no driver"
        }
        set leaf [$driver getInst]
        lassign [$driver getAvgXY] found x y
        if {[string match BUF* [[$leaf getMaster] getName]]} {
          dict set leaves $leaf [list $x $y [pin_net $leaf A]]
        } else {
          dict set leaves $leaf [list $x $y [$driver getNet]]
        }
      }
      foreach group [leaf_groups $members] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set ranked {}
        dict for {leaf place} $leaves {
          lassign $place leaf_x leaf_y feed
          lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf $feed]
        }
        # Each feed net takes at most two new buffers, so that the old leaf buffers on it,
        # and the port registers behind them, keep about their clock arrival.
        set best ""
        set fallback ""
        foreach candidate [lsort -integer -index 0 $ranked] {
          set feed [lindex $candidate 2]
          if {![dict exists $fed $feed] || [dict get $fed $feed] < 2} {
            if {![dict exists $port_feeds $feed]} {
              set best $candidate
              break
            }
            if {$fallback eq ""} {
              set fallback $candidate
            }
          }
        }
        if {$best eq "" && $fallback ne ""} {
          set best $fallback
          puts "eco: a new clock buffer under $source is fed above port registers, as no other feed is left"
        }
        if {$best eq ""} {
          error "eco: every feed net under $source has taken two new clock buffers"
        }
        lassign $best distance leaf feed
        dict incr fed $feed
        set buffer [odb::dbInst_create $block $master eco_clkbuf_$clock_buffers]
        set net [odb::dbNet_create $block eco_clknet_$clock_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach sink $group {
          set iterm [[lindex $sink 0] findITerm CLK]
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "eco: %d new registers behind eco_clkbuf_%d at (%.1f, %.1f) um, fed beside %s %.1f um away" \
          [llength $group] $clock_buffers [microns $x] [microns $y] [$leaf getName] [microns $distance]]
        incr clock_buffers
      }
    }
    puts "eco: $clock_buffers clock buffers for [llength $eco_clocks] new registers"
    legalize $old_cells

    # Scan enables from the nearest old register
    set flops_on_chains {}
    dict for {source members} $sinks {
      lappend flops_on_chains {*}$members
    }
    foreach inst $new_flops {
      [$inst findITerm SE] connect [pin_net [nearest $inst $flops_on_chains] SE]
    }

    # Scan chains
    # Each chain covers a vertical slab. A new register joins the chain whose median lies
    # nearest in x and that is still shorter than an even share of all the registers. Each
    # chain takes its new registers as one run, spliced in
    # after the member nearest to them and ordered by nearest neighbour from there.
    # The path to the next scan input on a register's output, behind any buffers: the load
    # on each net along it, the scan input last. Timing repair strings up to 27 buffers on
    # a scan path (lane-r12), so the search goes 64 deep.
    proc scan_successor {net {depth 0}} {
      if {$net eq "NULL" || $depth > 64} {
        return ""
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $iterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          set found [scan_successor [pin_net $inst Y] [expr {$depth + 1}]]
          if {$found ne ""} {
            return [concat [list $iterm] $found]
          }
        }
      }
      return ""
    }
    proc reaches_port {net name {depth 0}} {
      if {$net eq "NULL" || $depth > 64} {
        return 0
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]] &&
            [reaches_port [pin_net $inst Y] $name [expr {$depth + 1}]]} {
          return 1
        }
      }
      return 0
    }
    set chains [dict create]
    dict for {clock numbers} [scan_domains] {
      foreach chain $numbers {
        set members {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {[set found [scan_successor $net]] ne ""} {
          set inst [[lindex $found end] getInst]
          lappend members $inst
          set net [pin_net $inst QN]
        }
        # A walk that stops short of the scan output would give wrong chain lengths.
        if {![reaches_port $net "scan_out\[$chain\]"]} {
          error "eco: the walk of chain $chain stops after [llength $members] registers, short of its scan output"
        }
        dict set chains $chain $members
        puts "eco: chain $chain has [llength $members] registers"
      }
    }
    set centres [dict create]
    dict for {chain members} $chains {
      set xs {}
      foreach inst $members {
        lappend xs [lindex [$inst getLocation] 0]
      }
      dict set centres $chain [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    }
    set total [llength $new_flops]
    dict for {chain members} $chains {
      incr total [llength $members]
    }
    set cap [expr {int(ceil(double($total) / [dict size $chains]))}]
    if {$cap > $::env(SCAN_MAX_FLOPS)} {
      error "eco: $total registers need chains of $cap, over $::env(SCAN_MAX_FLOPS)"
    }
    set joining [dict create]
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops] {
      set x [lindex [$inst getLocation] 0]
      set best ""
      foreach chain [dict keys $chains] {
        set length [llength [dict get $chains $chain]]
        if {[dict exists $joining $chain]} {
          incr length [llength [dict get $joining $chain]]
        }
        if {$length >= $cap} continue
        set distance [expr {abs([dict get $centres $chain] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $chain
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "eco: every chain holds $cap registers"
      }
      dict lappend joining $best $inst
    }
    set ::scan_lengths [dict create]
    dict for {chain members} $chains {
      dict set ::scan_lengths $chain [llength $members]
    }
    dict for {chain run} $joining {
      set members [dict get $chains $chain]
      set xs 0
      set ys 0
      foreach inst $run {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
      }
      set after [nearest_to [list [expr {$xs / [llength $run]}] [expr {$ys / [llength $run]}]] [lrange $members 0 end-1]]
      set index [lsearch -exact $members $after]
      set following [lindex $members [expr {$index + 1}]]

      # The load on the member's output that carries the chain on
      set output [pin_net $after QN]
      set found [scan_successor $output]
      if {$found eq "" || [[lindex $found end] getInst] ne $following} {
        error "eco: chain $chain does not run from [$after getName] to [$following getName]"
      }

      # The load that moves onto the run's last register: the first on the path behind which
      # each net feeds only the path. Timing repair shares hold buffers between a scan path
      # and functional loads (lane-r12b: the buffers behind u_project.delay_re_high[45] also
      # drive the inverter in front of delay_re_high[62]), and moving such a buffer took the
      # functional load along, which the final netlist check found.
      set carry [lindex $found end]
      for {set index [expr {[llength $found] - 2}]} {$index >= 0} {incr index -1} {
        set net [pin_net [[lindex $found $index] getInst] Y]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads != 1} break
        set carry [lindex $found $index]
      }

      # Nearest-neighbour order from the member
      set order {}
      set here $after
      set left $run
      while {[llength $left]} {
        set next [nearest $here $left]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set here $next
      }
      $carry disconnect
      set previous $output
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }
      $carry connect $previous
      dict set ::scan_lengths $chain [expr {[llength $members] + [llength $run]}]
      puts "eco: chain $chain takes [llength $run] new registers after [$after getName],\
        [expr {[llength $members] + [llength $run]}] in all"
    }

    global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose

    # Timing repair
    # The new logic comes unbuffered from synthesis (the gain selects fan out to hundreds of
    # mux inputs). The clock tree keeps its cells, and every other cell may be sized or
    # buffered: holding the old cells fixed stopped the fanout repair at a scan enable net
    # that the new registers had joined (RSZ-3006, dont_touch loads). The clock gates stay
    # free for the same reason, and no other clock gate cell may replace them.
    # Port budgets from the mean clock arrival on the routed wires
    estimate_parasitics -global_routing
    timing_setup
    estimate_parasitics -global_routing
    set setup_edit [worst_slack -max]
    set hold_edit [worst_slack -min]
    puts [format "eco: after the edit, setup %.1f ps, hold %.1f ps (global routes)" $setup_edit $hold_edit]

    # Clock pin slew
    # The clock-tree stage keeps every register clock pin of the lane at or below 40 ps at
    # the slow corner on the placement estimate, and the edit stops above that on its first
    # global routes. A placement estimate here made the later global-route estimates stop
    # with EST-0104.
    set worst_clock_slew 0.0
    set worst_clock_pin ""
    set slow_clock_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set slew [get_property $pin slew_max]
      if {$slew > 40.0} {
        lappend slow_clock_pins [get_full_name $pin]
      }
      if {$slew > $worst_clock_slew} {
        set worst_clock_slew $slew
        set worst_clock_pin [get_full_name $pin]
      }
    }
    puts [format "eco: register clock pin slew at most %.1f ps (%s), %d pins over 40 ps" \
      $worst_clock_slew $worst_clock_pin [llength $slow_clock_pins]]
    if {[llength $slow_clock_pins]} {
      error "eco: clock pin slew over 40 ps at [lrange $slow_clock_pins 0 9]"
    }

    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/reports/eco_edit_setup.rpt
    # A second round works on the global routes of the legal places. After one round the
    # copied adders and multipliers of the gains were still 75.7 ps short (run eco-gain-2).
    foreach round {1 2} {
      set tree {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![string match ICG* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            lappend tree $inst
          }
        }
      }
      if {$round == 1} {
        repair_design
        repair_timing -setup -repair_tns 100 {*}$setup_repair_flags -max_iterations 400
      } else {
        global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco_congestion.rpt
        estimate_parasitics -global_routing
        timing_setup
        estimate_parasitics -global_routing
        repair_timing -setup -repair_tns 100 {*}$setup_repair_flags
      }
      report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
        > $build_dir/reports/eco_repair${round}_setup.rpt
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 50
      foreach inst $tree {
        $inst setDoNotTouch 0
      }
      legalize $old_cells
    }

    # Nets whose connections, cells or instance places changed are routed again, and the
    # others keep their wires.
    set after [net_signatures]
    set kept {}
    set changed 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![dict exists $after $name]} continue
      if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        if {[dict exists $routed $name]} {
          lappend kept $name
        }
        continue
      }
      incr changed
    }
    puts "eco: $changed nets to route, [llength $kept] keep their wires"
    global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
    estimate_parasitics -global_routing
    set setup_repair [worst_slack -max]
    set hold_repair [worst_slack -min]
    puts [format "eco: after repair, setup %.1f ps, hold %.1f ps (global routes)" $setup_repair $hold_repair]
    check_netlist "after the repair"
    set file [open $build_dir/kept_nets.txt w]
    puts $file [join $kept \n]
    close $file
    write_guides $build_dir/edited.guide
    write_def $build_dir/edited.def

    # Cells that are new, or have another cell or place, for the route step
    set added 0
    set resized 0
    set moved 0
    set file [open $build_dir/changed_cells.txt w]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $old_cells $name]} {
        incr added
      } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {[dict get $old_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
      } else {
        continue
      }
      puts $file $name
    }
    close $file
    save_stage edited
    report_summary eco_edit [dict create registers_added [llength $eco_registers] gates_added [llength $eco_cells] \
      cone_ends [llength $eco_reconnect] dead_gates $swept cells_added $added cells_resized $resized \
      nets_to_route $changed setup_before_ps $setup_before hold_before_ps $hold_before \
      cells_moved $moved setup_edit_ps $setup_edit hold_edit_ps $hold_edit setup_repair_ps $setup_repair \
      hold_repair_ps $hold_repair \
      scan_lengths [dict values $::scan_lengths]]
  }

  route {
    # The router starts from the edited lane with the kept nets' wires put back, holds
    # those wires and routes only the other nets (flow/eco_route.py).
    # Routing every net again from its guide costs as much as the lane's own route (about
    # 70 minutes and 19 GB at 8 threads), and with the kept wires left as plain wires the
    # router still made its first pass over the whole die (run eco-gain-1). Where the router
    # finds a pin without an access point (DRT-1231), the held nets near that pin are routed
    # too and the router runs again.
    exec $::env(PYTHON) flow/eco_splice.py $build_dir/start.def $build_dir/edited.def $build_dir/kept_nets.txt \
      $build_dir/route_start.def >@ stdout 2>@ stderr
    set freed_file $build_dir/freed_nets.txt
    close [open $freed_file w]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
      set log $build_dir/logs/route_attempt$attempt.log
      puts "eco: router attempt $attempt, log in $log"
      set failed [catch {exec env ECO_ROUTE=$build_dir/route_start.def ECO_HELD_DEF=$build_dir/routed_held.def \
        ECO_ROUTED_NETS=$build_dir/routed_nets.txt ECO_FREED=$freed_file \
        openroad -python -no_splash -exit flow/eco_route.py > $log 2>@1} message]
      set file [open $log]
      set text [read $file]
      close $file
      # Since the router runs step by step, a pin without an access point is logged as an
      # error inside a step and the router goes on (run eco-gain-5, iteration 2), so the log
      # is read for it as well as the exit status.
      if {!$failed && ![regexp {\[ERROR } $text] && [regexp {eco: router violations (\d+)} $text -> violations]} break
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "eco: the router stopped: $message"
      }
      set near [exec env ECO_ROUTE=$build_dir/route_start.def ECO_NEAR_PIN=$pin \
        openroad -python -no_splash -exit flow/eco_route.py 2>@1]
      set names [regexp -all -inline {eco: near (\S+)} $near]
      if {![llength $names]} {
        error "eco: $pin has no access point and no held net near it"
      }
      set file [open $freed_file a]
      foreach {match name} $names {
        puts $file $name
      }
      close $file
      puts "eco: attempt $attempt met DRT-1231 at $pin, [expr {[llength $names] / 2}] held nets near it are routed too"
    }
    if {$failed} {
      error "eco: the router did not finish in three attempts"
    }
    regexp {eco_route: (\d+) nets held, (\d+) freed from changed cells, (\d+) to route} $text -> held freed routed
    regexp {eco_route: (\d+) held nets routed again at violations} $text -> moved
    puts "eco: routed with $violations violations left"

    # The routed nets go back into the edited lane, whose kept nets have their wires
    exec $::env(PYTHON) flow/eco_splice.py $build_dir/routed_held.def $build_dir/route_start.def \
      $build_dir/routed_nets.txt $build_dir/routed.def >@ stdout 2>@ stderr
    exec env ECO_ROUTED_DEF=$build_dir/routed.def ECO_ROUTED=$build_dir/routed.odb.tmp \
      openroad -no_init -no_splash -exit flow/scripts/eco_gain.tcl >@ stdout 2>@ stderr
    report_summary eco_route [dict create router_violations $violations attempts $attempt nets_held $held \
      nets_freed $freed nets_routed $routed held_nets_moved $moved]
    file rename -force $build_dir/routed.odb.tmp $build_dir/routed.odb
  }

  final {
    load_stage repaired
    timing_setup
    set block [ord::get_db_block]

    # Fill
    set fillers {}
    foreach vt {L R SL} {
      foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
      }
    }
    filler_placement $fillers
    check_placement -verbose

    # A database read from DEF has lost the floorplan's supply rules.
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_macros
    check_supplies

    save_stage final
    write_def $build_dir/final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
    extract_to $build_dir/final.odb $build_dir/final.spef

    # Port budgets from the mean clock arrival on the extracted wires
    read_spef_corners $build_dir/final.spef
    timing_setup
    read_spef_corners $build_dir/final.spef
    report_summary final [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
      hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
      instances [llength [$block getInsts]] cell_area_um2 [std_cell_area]]
  }
}
