# Timing ECO on the routed database: the last hold misses are repaired on the extracted
# wires, the nets that the repair touched lose their wires, and the detailed
# router routes them again around the wires that stay. Their guides come from an
# incremental global route, and every other net keeps its guides. The router still
# read over half a million violations in its first iteration on the lane, with a full
# global route (run lane-eco-2) and with this one (run lane-eco-4), so the stage is off.
# ECO=0 copies the routed database unchanged (the top, whose router stops with violations
# left, would otherwise rework them here).

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

if {!$::env(ECO)} {
  read_db $build_dir/routed.odb
  puts "eco: off for $level, routed database kept"
  report_summary eco [dict create changed_nets 0]
  save_stage eco
  exit
}

load_stage routed
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Timing on the routed wires, extracted as in the final stage. Nets that the repair makes
# or changes have no parasitics of their own, which leaves their wire delay out: a hold
# buffer then counts a little less delay than it adds.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
file delete $build_dir/eco_before.spef
puts [format "eco: before, setup %.1f ps, hold %.1f ps (extracted)" [worst_slack -max] [worst_slack -min]]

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

# Incremental global route from the routed database's guides
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# The clock tree stays as routed: the instances on clock nets keep their places, and the
# tree's buffers and gates their cells.
set held {}
set tree {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend tree $inst
    }
  }
}
puts "eco: [llength $held] instances on clock nets held in place, [llength $tree] tree cells kept"

# Repair
# Hold only. Setup repair on these extracted parasitics had not ended its first pass over
# the lane's 17 missing endpoints in 20 minutes (run eco-probe-3), and on the global-route
# estimate it gained 2.8 ps on the lane's multiplier paths (run eco-probe-1).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 50
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $tree {
  $inst setDoNotTouch 0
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

global_connect
check_supplies
puts [format "eco: after, setup %.1f ps, hold %.1f ps (extracted, new nets without wires)" [worst_slack -max] [worst_slack -min]]

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
report_summary eco [dict create changed_nets $changed router_violations $violations \
  instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
save_stage eco
