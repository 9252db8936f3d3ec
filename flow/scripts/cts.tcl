# Clock tree and timing repair with propagated clocks

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage placed
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires run on M5 and above, whose resistance is far below the platform's estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, and a tree leaf
# chosen afterwards can lie 100 um away from an SRAM (a lane's three SRAMs stand at the
# north edge, its free-clock registers at the pins on the south edge). A buffer put beside
# each SRAM clock pin on the port's net before the tree made the builder skip that net
# altogether (CTS-0105, "already has clock buffer"), so that the free-clock registers and
# the clock gates hung on one net that only its long-wire repair buffered: in run eigen-r5
# the clock gates sat 18 to 24 buffers deep behind that repair and the registers' mean
# clock arrival reached 592.6 ps. The SRAM clock pins therefore come off the net before
# the tree is built, and each is hung on the register tree after it, behind a buffer of
# its own beside the pin, fed from the input net of the nearest leaf buffer of the free
# clock, so that the SRAM sees the clock at about the registers' arrival.
set block [ord::get_db_block]
set sram_pins {}
foreach name $::env(FLOW_SRAMS) {
  foreach inst [macros_of $name] {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "cts: [$inst getName]/clk has no pin shape"
    }
    set box [$inst getBBox]
    # Beside the pin, outside the macro and its halo, on the side the pin faces
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x < $centre_x} {
      set x [expr {[microns [$box xMin]] - 4.0}]
    } else {
      set x [expr {[microns [$box xMax]] + 4.0}]
    }
    lappend sram_pins [list $iterm [$iterm getNet] $x [microns $pin_y]]
    $iterm disconnect
  }
}

# Leaf buffer nearest to a point, as {inst distance}, from a list of {inst x y ...}
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc hang_srams {sram_pins} {
  set block [ord::get_db_block]
  if {![llength $sram_pins]} {
    return
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $inst [microns $x] [microns $y]]
    }
  }
  if {![llength $leaves]} {
    error "cts: no leaf buffer of the free clock to hang the SRAMs on"
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  foreach sram $sram_pins {
    lassign $sram iterm port_net x y
    lassign [nearest_leaf $leaves $x $y] best best_distance
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk behind sram_clkbuf_%d at (%.1f, %.1f) um, fed beside %s %.1f um away" \
      [[$iterm getInst] getName] $index $x $y [$best getName] $best_distance]
    incr index
  }
}

# Top: common path of the core clock
# The partitions' clock pins stay on the port's net, and every other clock pin of clk
# moves behind clock_common. The tree builder then builds one tree for the partitions and
# one for the top's registers and gates, and the delay that brings the top's registers
# level with the partitions' goes in front of clock_common, where launch and capture
# share it (see the common delay below).
set partition_masters $::env(FLOW_BLOCKS)
if {[llength $partition_masters]} {
  set top_pins {}
  set sum_x 0.0
  set sum_y 0.0
  set port_net [[$block findBTerm clk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $partition_masters} continue
    lappend top_pins $pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set common_location [list [expr {$sum_x / [llength $top_pins]}] [expr {$sum_y / [llength $top_pins]}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $top_pins -location $common_location \
    -buffer_name clock_common -net_name clk_common
  foreach inst [$block getInsts] {
    if {[string match clock_common* [$inst getName]]} {
      set common $inst
    }
  }
  puts [format "cts: %d clock pins of clk behind %s at (%.1f, %.1f) um" [llength $top_pins] \
    [$common getName] {*}$common_location]
}

# Tree
# Leaves are clustered close to their registers, and the buffers are low-Vt so that the
# insertion delay stays short.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers -dont_use_dummy_load \
  -sink_clustering_enable -repair_clock_nets
hang_srams $sram_pins

# Top: clock gates beside their tree roots
# A clock gate drives its tree's root buffer through a weak output. Where the builder
# put that buffer away from the gate, the gate of the write-back stages drove it over
# 50 um and added 100 ps (run top-gates-2); the gate moves beside the buffer.
if {[llength $partition_masters]} {
  set snapped 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    lassign [$root getLocation] x y
    $gate setLocation $x $y
    incr snapped
  }
  puts "cts: $snapped clock gates moved beside their tree roots"
}

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/scripts/clock_balance.tcl

# Top: clock_common to the root
# The builder takes clock_common for one more sink of the partitions' tree and feeds it
# from a leaf of that tree, 366 ps after the port at the slow corner where the tree's root
# sees 145 ps (run top-cts-probe-2). Its input moves to the root's net, and a tree buffer
# left without loads goes.
if {[llength $partition_masters]} {
  set root [$block findInst clkbuf_0_[$port_net getName]]
  if {$root eq "NULL"} {
    error "cts: no tree root clkbuf_0_[$port_net getName]"
  }
  set input [$common findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect [[$root findITerm A] getNet]
  while {[llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
}

# Top: builder's delay buffers out
# The builder pads each branch with its own chain of delay buffers right after the root
# (168 in run top-r6, also in front of the partitions' pins), so launch and capture shared
# almost no clock path. Its chains are taken out, and the common delay and the balancing
# below take their place. Its option -delay_buffer_derate 0.0 left 95 of them in place
# (run top-cts-probe-1).
if {[llength $partition_masters]} {
  set unbuffered 0
  foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]]} {
      balance_unbuffer $inst
      incr unbuffered
    }
  }
  puts "cts: removed $unbuffered delay buffers of the tree builder"
}

# Small gated trees
# The builder puts a root and two leaf buffers below every clock gate, also below the
# 64 gates of the steering and pairing table that clock five registers each. Those sat
# in the most crowded patch of the logic band (run top-r6), so below a gate of at most
# eight registers the builder's buffers are taken out and the gate drives them itself.
if {[llength $partition_masters]} {
  set unbuffered 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set cells {}
    set sinks 0
    set nets [list [balance_out_net $gate]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend cells $inst
          lappend nets [balance_out_net $inst]
        } else {
          incr sinks
        }
      }
    }
    if {$sinks > 8 || ![llength $cells]} continue
    foreach cell [lreverse $cells] {
      balance_unbuffer $cell
      incr unbuffered
    }
  }
  puts "cts: removed $unbuffered tree buffers below clock gates of at most eight registers"
}

# Far sinks
# The builder can give a leaf buffer a register far from the rest of its cluster. In the
# lane, the gate of the write-back port clocks both the SRAM write registers at the north
# edge and the port registers at the pins, and one leaf by the SRAMs also drove five port
# registers 90 um away, which the wire repair then reached over three buffers, 91 ps after
# the registers' mean (run lane-r6, against 50.85 ps for port registers). A register more
# than 30 um from its leaf moves to the nearest leaf below the same gate, where one is
# closer by 15 um or more.
# A tree that starts at a port is named by its net, since at the top the registers of hclk
# moved to nearer leaves of clk while both counted as one tree (top-r9: u_request_sync.data_out,
# found by sign-off's equiv).
proc clock_tree_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [clock_tree_root $inst] [list $inst $x $y $sinks]
}
set moved 0
dict for {root group} $leaves {
  foreach leaf $group {
    lassign $leaf inst x y sinks
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= [dbu 30.0]} continue
      lassign [nearest_leaf $group $sink_x $sink_y] best best_distance
      if {$best_distance > $distance - [dbu 15.0]} continue
      $sink disconnect
      $sink connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
puts "cts: $moved registers moved to a nearer leaf of their tree"

# Clock wires and latency balancing
# Clock wires over 40 um get buffers. The tree builder left a lane leaf buffer 90 um from
# its nine registers, whose clock pins saw 132 ps of slew at the typical corner (run
# so-lane-1); with this step the worst register clock pin of the lane read 40 ps at the
# slow corner on the placement estimate (run cts-probe-5). At the top the trunks run
# hundreds of microns, and repeaters every 40 um cost about 1 ps a micron: 100 um brought
# the partitions' registers from 655 to 585 ps and the top's latest register from 809 to
# 711 ps (run top-wire-1). The core clock's arrivals are then balanced
# (flow/scripts/clock_balance.tcl).
estimate_parasitics -placement
set clock_wire_um [expr {[llength $partition_masters] ? 100 : 40}]
repair_clock_nets -max_wire_length $clock_wire_um

# A BUFx8 at the centre of a group of clock sinks, each given as {inst x y}
proc buffer_sinks {group prefix index} {
  set pins [lmap sink $group {get_pins [[lindex $sink 0] getName]/CLK}]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
}

# Large leaves
# The builder's delay buffers drive up to 53 registers each, and one leaf of 42 registers
# spread over 34 um read 82 ps of clock slew at the typical corner once routed (run
# so-eigen-2), against 60 ps. Leaves of more than 24 registers are split along their longer
# side into groups of at most 16, each behind a buffer of its own at its centre, before the
# balancing evens out the level that this adds.
set split 0
foreach net [$block getNets] {
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [$iterm getInst] $x $y]
    }
  }
  if {[llength $sinks] <= 24 || $driver eq "" || ![string match BUF* [$driver getName]]} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set groups [expr {int(ceil([llength $sinks] / 16.0))}]
  set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    buffer_sinks $group clksplit $split
    incr split
  }
}
puts "cts: $split buffers split the large clock leaves"
estimate_parasitics -placement

# Clock pin slew at the top
# 123 register clock pins of the top read 65 to 145 ps of slew at the typical corner once
# routed (run so-top-r9), against 60 ps. The global router keeps a clock net to M4 and up
# only where it drives no register, so a leaf net runs on M2 and M3: the worst pin,
# g_config[3].u_config.cfg_write, hung 100 um from its leaf's wire repeater over 99 um of
# M2. The others sat behind the ICGx1 gates of the steering and pairing table that drive
# their five registers themselves (65 to 85 ps), or on leaves whose clock gates or
# registers lay 50 to 200 um off (81 to 112 ps). Every clock pin more than 30 um from its
# driver therefore gets a buffer beside it, one for the pins within 20 um of each other,
# so that the long wire drives a buffer; and a clock gate that drives registers itself is
# sized up until its registers read at most 40 ps here, where the worst of those pins read
# 139 ps at the slow corner on the estimate (this stage on top-r9's placement).
proc clock_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

if {[llength $partition_masters]} {
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > [dbu 30.0]} {
        lappend sinks [list [$iterm getInst] $sink_x $sink_y]
      }
    }
    if {[llength $sinks]} {
      lappend far [lsort -integer -index 1 $sinks]
    }
  }
  set index 0
  foreach sinks $far {
    while {[llength $sinks]} {
      lassign [lindex $sinks 0] first first_x first_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink inst sink_x sink_y
        if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= [dbu 20.0]} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      buffer_sinks $group clkfar $index
      incr index
    }
  }
  puts "cts: $index buffers beside clock pins more than 30 um from their driver"
  estimate_parasitics -placement

  set family {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set sized 0
  foreach gate [$block getInsts] {
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> size vt]} continue
    set net [balance_out_net $gate]
    if {$net eq "NULL"} continue
    set step [lsearch $family $size]
    while {$step >= 0 && $step < [llength $family] - 1 && [clock_pin_slew $net] > 40.0} {
      incr step
      replace_cell [get_cells [$gate getName]] [lindex $family $step]_ASAP7_75t_$vt
      incr sized
    }
  }
  puts "cts: $sized size steps of clock gates that drive registers themselves"
  estimate_parasitics -placement
}

# Partitions' clock pins
# Each partition earlier than the latest one by more than 10 ps gets buffers in front of
# its clock pin (flow/scripts/partition_clocks.tcl), before the common delay below brings
# the top's registers level with the partitions'.
if {[llength $partition_masters]} {
  source flow/scripts/partition_clocks.tcl
  balance_read_insertion
  delay_partition_pins clk 10.0 BUFx4_ASAP7_75t_L 26.0 {} {estimate_parasitics -placement} 0
}

# Common delay
# Buffers go in front of clock_common until the mean of the top's registers meets that of
# the partitions' registers, each seen at its clock pin plus the partition's insertion
# delay. A first pass takes 26 ps a buffer, as a BUFx4 in a chain showed at the slow corner
# (run top-cts-probe-2), and the next ones use the delay measured.
if {[llength $partition_masters]} {
  balance_read_insertion
  set clock [get_clocks clk]
  set buffer_delay 26.0
  set common_count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [balance_arrivals $clock] registers partitions
    set top_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set partition_mean [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
    puts [format "cts: common delay pass %d, %d buffers, top registers %.1f ps, partition registers %.1f ps" \
      $pass $common_count $top_mean $partition_mean]
    if {$pass > 0 && $common_count > 0} {
      set buffer_delay [expr {max(5.0, ($top_mean - $first_mean) / $common_count)}]
    } else {
      set first_mean $top_mean
    }
    set count [expr {int(round(($partition_mean - $top_mean) / $buffer_delay))}]
    if {$count <= 0} break
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$common getName]/A] \
        -location $common_location -buffer_name clock_delay -net_name clk_delay
      incr common_count
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %d buffers of common delay, %.1f ps each" $common_count $buffer_delay]
}

# Late port registers
# A port register must see the clock within 50.85 ps of the registers' mean. Where the
# balancing leaves one later than the mean by more than 40 ps, the nearest tree buffer
# above it that drives nothing but the next buffer goes. In the lane, five write-back port
# registers by the pins hung on a leaf by the SRAMs behind two wire repeaters, 77 ps after
# the mean (run lane-r6); with four such buffers gone they read 38 ps.
proc port_registers {} {
  set registers {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(rst_n|scan_en|scan_in)} [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[llength [get_pins -quiet $name/CLK]]} {
        dict set registers $name 1
      }
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $registers]
}

proc shorten_late_ports {limit} {
  set block [ord::get_db_block]
  set removed 0
  set registers [port_registers]
  for {set round 0} {$round < 4} {incr round} {
    lassign [balance_stats [get_clocks clk]] count low mean high
    set changed 0
    foreach name $registers {
      if {[string match *icg $name]} continue
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      if {$arrival <= $mean + $limit} continue
      set driver [[[[sta::sta_to_db_inst [get_cells $name]] findITerm CLK] getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set above [[[$inst findITerm A] getNet] getFirstOutput]
        if {$above eq "NULL"} break
        set upper [$above getInst]
        set loads [lmap iterm [[$above getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[string match BUF* [[$upper getMaster] getName]] && [llength $loads] == 1} {
          balance_unbuffer $upper
          incr removed
          set changed 1
          break
        }
        set driver $above
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  puts "cts: $removed single-load tree buffers removed above late port registers"
}

# Useful skew
# The lane's projection multipliers missed setup by 22.7 ps after routing (run so-lane-2)
# with 240 ps to spare on the paths that start at the same registers, and an input path
# from vin_valid through five gates met its register 78 ps before the mean arrival that
# the input budget counts from (run lane-r7, clock-tree stage). A register short of setup
# at this stage, with time to spare on the paths it launches and on hold at its data
# input, sees the clock later through up to three buffers in front of its clock pin (the
# hold repair then mends its scan input). A port register goes no later than 25 ps after
# the mean, within the 50.85 ps allowed.
proc skew_short_endpoints {ports} {
  lassign [balance_stats [get_clocks clk]] count low mean high
  set short {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max -2.0] {
    lappend short [list [get_full_name [get_cells -of_objects [get_property $path endpoint]]] [get_property $path slack]]
  }
  set index 0
  set skewed 0
  foreach item $short {
    lassign $item name slack
    if {![llength [get_pins -quiet $name/CLK]] || [string match *icg $name]} continue
    set count [expr {min(3, int(ceil((10.0 - $slack) / 16.0)))}]
    if {$name in $ports} {
      set room [expr {$mean + 25.0 - [get_property [get_pins $name/CLK] arrival_max_rise]}]
      set count [expr {min($count, int(floor($room / 16.0)))}]
    }
    if {$count < 1} continue
    set delay [expr {$count * 16.0}]
    set launch [find_timing_paths -from [get_pins $name/CLK] -path_delay max]
    if {![llength $launch] || [get_property [lindex $launch 0] slack] - $delay < 60.0} continue
    set hold [find_timing_paths -to [get_pins $name/D] -path_delay min]
    if {[llength $hold] && [get_property [lindex $hold 0] slack] - $delay < 30.0} continue
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
        -location [list [microns $x] [microns $y]] -buffer_name clkskew_$index -net_name clkskew_net_$index
      incr index
    }
    incr skewed
  }
  estimate_parasitics -placement
  puts "cts: $skewed registers clocked later through $index buffers"
}

# Early port registers
# A port register must see the clock within 50.85 ps of its clock's mean. At the top the
# egress port registers sat up to 45 ps before the mean after the balancing, whose
# buffers go only where a whole cone is early (run top-gates-3). Port registers earlier
# than the mean by more than the limit get a buffer in front of them, one for the port
# registers of each leaf net, up to twice.
proc delay_early_ports {limit} {
  set registers [port_registers]
  set index 0
  for {set round 0} {$round < 2} {incr round} {
    set groups [dict create]
    foreach name $registers {
      if {[string match *icg $name]} continue
      set pin [get_pins $name/CLK]
      set clock [lindex [get_property $pin clocks] 0]
      if {$clock eq ""} continue
      lassign [balance_stats $clock] count low mean high
      if {[get_property $pin arrival_max_rise] >= $mean - $limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend groups [$net getName] $pin
    }
    if {![dict size $groups]} break
    dict for {net pins} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
      }
      set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name clkport_$index -net_name clkport_net_$index
      incr index
    }
    estimate_parasitics -placement
  }
  puts "cts: $index buffers in front of early port registers"
}

# Balancing
# At the top a BUFx4 in front of a tree cell adds about 26 ps at the slow corner against
# 16 ps in the lane, and both clocks are balanced, since the builder's delay buffers of
# hclk are gone as well.
if {[llength $partition_masters]} {
  balance_clock clk 10.0 BUFx4_ASAP7_75t_L 26.0 {estimate_parasitics -placement}
  balance_clock hclk 10.0 BUFx4_ASAP7_75t_L 26.0 {estimate_parasitics -placement}
  delay_early_ports 20.0
} else {
  balance_clock clk 10.0 BUFx4_ASAP7_75t_L 16.0 {estimate_parasitics -placement}
  shorten_late_ports 40.0
  skew_short_endpoints [port_registers]
}
detailed_placement

# Repair
# The SDC is read again now that the tree is built and its wires are estimated. The port
# budgets count from the register nearest the mean clock arrival, which the SDC picks as it
# is read: picked on the tree without wires, the lane's reference register sat 20 ps off the
# fast corner's mean, and its input hold read +5.5 ps where sign-off read -14.0 ps (lane-r8).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}$setup_repair_flags
# The resizer stops at 20% of the instances in hold buffers by default (RSZ-0060); the
# top needed 9,150 with the builder's delay chains (run top-r6) and 3,373 without them
# (run top-cts-2). The top's hold moved by 22 ps from global routing to sign-off (+3.1 ps
# there, -19.1 ps at the fast corner, runs top-r9 and so-top-r9), and a 25 ps margin at
# global routing re-routed after every buffer and ran past an hour (run top-r10), so the
# top takes a 20 ps margin here on the placement estimate. A 30 ps margin took 12,456 hold
# buffers where 10 ps took 3,747, for 29 endpoints that missed at sign-off.
set hold_margin [expr {[llength $partition_masters] ? 20 : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
report_summary cts [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
  instances [llength [$block getInsts]] cell_area_um2 [std_cell_area]]
save_stage cts
