# Timing ECO on the routed database: the last hold misses are repaired on the extracted
# wires, only new and resized cells move, the nets whose pins changed or moved get new
# guides from an incremental global route, and the detailed router routes every signal
# net again from its guide.
# ECO=1 repairs hold only, ECO=2 slew, fanout and setup as well. ECO=3 only swaps cells on
# hold-short paths to a slower threshold voltage, and keeps every wire.
# ECO=0 copies the routed database unchanged (the top, whose router stops with violations
# left, would otherwise rework them here).

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

# Extraction in a session of its own
# extract_parasitics rewrites the wire of every routed net in the database that it reads:
# each wire is reordered and the router's patches are dropped. A router run after it reads
# hundreds of thousands of violations on nets that the repair never touched, so the stage
# extracts only in a child session that reads a saved database and writes a SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

proc read_extracted {database} {
  global build_dir
  set spef $build_dir/eco_extracted.spef
  exec env ECO_EXTRACT=$database ECO_SPEF=$spef openroad -no_init -no_splash -exit \
    flow/scripts/eco.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # Port budgets from the mean clock arrival on the extracted wires, then the loads again
  read_flow_constraints
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# The routed database, or at the top the one with delay buffers at partitions' clock pins
# (flow/clock_pins.py)
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "routed"}]

if {!$::env(ECO)} {
  read_db $build_dir/$source_stage.odb
  puts "eco: off for $level, routed database kept"
  report_summary eco [dict create changed_nets 0]
  save_stage eco
  exit
}

load_stage $source_stage
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

read_extracted $build_dir/$source_stage.odb
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps (extracted)" $setup_before $hold_before]

# Threshold-voltage swaps
# ECO=3 moves no cell and no wire. The cells on the data path of each hold miss go to the
# next slower threshold voltage of the same size (SLVT to LVT to RVT), whose layout differs
# only in the implant layers, where setup through the cell keeps 30 ps. The eigen partition
# missed hold by 0.6 ps at one input (run so-eigen-r6), which did not warrant routing the
# whole partition again. Setup misses get the opposite swap (RVT to LVT to SLVT) where hold
# through the cell keeps 15 ps, since the lane missed setup by 8.3 ps at nine endpoints
# inside its update engine (run so-lane-r8). Launching flops swap too, since those paths
# are SLVT already but for the flop. Clock gates keep their cell.
source flow/scripts/vt_swap.tcl

# Late port registers
# A port register must see the clock within 50.85 ps of the registers' mean. Once routed,
# the lane's write-back port registers came 52 ps after it (run so-lane-r12), behind a
# clock gate whose tree the clock-tree stage had kept within 40 ps on estimated wires. The
# clock cells from such a register up to its clock gate (or its leaf buffer alone, where
# no gate is near) go to the fastest threshold voltage, whose layout differs only in the
# implant layers, until every port register is within 45 ps of the mean. The mean is the
# one that the port budgets count from (mean_clock_arrival of the SDC's helpers, at the
# slow corner): the mean over every pin that all_registers gives, the partitions' clock
# pins among them, read 561.9 ps on the top of run top-r12, where sign-off's mean was
# 524.4 ps and three port registers 57.1 ps after it (trial so-top-r12a).
# The port registers are those of flow/scripts/clock_swap.tcl, the scan ports' among them.
proc clock_mean {} {
  return [mean_clock_arrival clk slow]
}

proc speed_late_ports {limit} {
  set registers [port_registers]
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    set mean [clock_mean]
    set cells {}
    set late 0
    foreach name $registers {
      set pin [get_pins $name/CLK]
      if {[get_property $pin arrival_max_rise] <= $mean + $limit} continue
      incr late
      set path {}
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend path $inst
          break
        }
        if {![string match BUF* $master]} break
        lappend path $inst
        set net [[$inst findITerm A] getNet]
      }
      if {![llength $path] || ![string match ICG* [[[lindex $path end] getMaster] getName]]} {
        set path [lrange $path 0 0]
      }
      foreach inst $path {
        dict set cells [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $cells {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} continue
      set target [[ord::get_db] findMaster ${base}SL]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      incr count
    }
    incr swapped $count
    puts [format "eco: round %d, %d port registers over %.1f ps after the mean of %.1f ps, %d clock cells faster" \
      $round $late $limit $mean $count]
    if {!$count} break
  }
  return $swapped
}

# Clock buffers, where the data paths have no swap left (flow/scripts/clock_swap.tcl), then
# the data paths again for what the moved clocks changed
source flow/scripts/clock_swap.tcl

if {$::env(ECO) == 3} {
  set swapped [speed_late_ports 45.0]
  incr swapped [swap_rounds eco]
  if {[worst_slack -max] < 0.0 || [worst_slack -min] < 0.0} {
    set clock_swapped [clock_skew_swaps eco $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) [port_registers]]
    if {$clock_swapped} {
      incr swapped [expr {$clock_swapped + [swap_rounds eco]}]
    }
  }
  save_stage eco
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  puts [format "eco: after, setup %.1f ps, hold %.1f ps (extracted, wires unchanged)" $setup_after $hold_after]
  report_summary eco [dict create changed_nets 0 swapped_cells $swapped \
    setup_before_ps $setup_before hold_before_ps $hold_before setup_wns_ps $setup_after hold_wns_ps $hold_after \
    instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
  exit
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
set before [net_signatures]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Incremental global route from the routed database's guides
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# The clock tree's buffers and gates keep their cells.
set tree {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend tree $inst
    }
  }
}
puts "eco: [llength $tree] tree cells kept"

# Slew and fanout, then setup
# ECO = 2 adds these to the hold repair. Setup repair with buffering had not ended its
# first pass over the lane's 17 missing endpoints in 20 minutes (run eco-probe-3), so here
# it may only swap threshold voltage and size cells, and stops after a fixed number of
# iterations.
if {$::env(ECO) >= 2} {
  repair_design
  repair_timing -setup -sequence "vt_swap,sizeup" -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_last_gasp -max_iterations 200
  puts [format "eco: after design and setup repair, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max] [worst_slack -min]]
}

# Hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 50
foreach inst $tree {
  $inst setDoNotTouch 0
}

# Legalization
# Every cell that was there before and kept its cell is locked, so that only new and
# resized cells move and few nets need new guides.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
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

# Nets whose connections or instance places changed lose their wires; new nets have none.
set after [net_signatures]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental

# Every other signal net loses its wires too and is routed again from its kept guide.
# With the routed wires left in place, the router still ran its pin access, track
# assignment and first pass over the whole die, marked violations on untouched nets and
# stopped with DRT-1231 on an untouched scan-enable pin (run eco-probe-5). The router
# then costs as much time and memory as the route stage (about 20 GB on the lane).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared more nets cleared"

global_connect
check_supplies

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
save_stage eco

# Timing on the routed result, extracted from the saved database
read_extracted $build_dir/eco.odb
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "eco: after, setup %.1f ps, hold %.1f ps (extracted)" $setup_after $hold_after]
report_summary eco [dict create changed_nets $changed router_violations $violations \
  setup_before_ps $setup_before hold_before_ps $hold_before setup_wns_ps $setup_after hold_wns_ps $hold_after \
  instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
