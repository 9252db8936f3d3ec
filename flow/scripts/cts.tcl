# Clock tree and timing repair with propagated clocks

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage placed
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires run on M5 and above, whose resistance is far below the platform's estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the registers that they talk to. They come off the clock net here and join the register
# tree at its nearest leaf afterwards.
set block [ord::get_db_block]
set held {}
foreach name $::env(FLOW_SRAMS) {
  foreach inst [macros_of $name] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    dict set held $iterm [$net getName]
    $iterm disconnect
  }
}

# Tree
# Leaves are clustered close to their registers, and the buffers are low-Vt so that the
# insertion delay stays short.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers -dont_use_dummy_load \
  -sink_clustering_enable -repair_clock_nets

# The nets that a net's tree buffers drive, down to the leaves
proc tree_leaves {net} {
  set leaves {}
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend below [$out getNet]
      }
    }
  }
  if {![llength $below]} {
    return [list $net]
  }
  foreach child $below {
    lappend leaves {*}[tree_leaves $child]
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

dict for {iterm net_name} $held {
  set root [$block findNet $net_name]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set location [driver_location $leaf]
    if {![llength $location]} continue
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] [microns $best_distance]]
}

# Repair
# The SDC is read again now that the tree is built, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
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
