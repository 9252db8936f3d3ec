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
# north edge, its free-clock registers at the pins on the south edge). Each SRAM clock
# pin gets a buffer of its own, placed beside the pin, whose input the tree builder then
# balances with the registers' clock pins.
set block [ord::get_db_block]
set index 0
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
    set y [microns $pin_y]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
      -location [list $x $y] -buffer_name sram_clkbuf_$index -net_name sram_clk_$index
    puts [format "cts: %s/clk behind sram_clkbuf_%d at (%.1f, %.1f) um" [$inst getName] $index $x $y]
    incr index
  }
}

# Tree
# Leaves are clustered close to their registers, and the buffers are low-Vt so that the
# insertion delay stays short.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers -dont_use_dummy_load \
  -sink_clustering_enable -repair_clock_nets

# Partitions only: the top's sinks include the partitions' clock pins, which its tree
# feeds early by their insertion delay, and neither step knows that.
# - Clock wires over 40 um get buffers. The tree builder left a lane leaf buffer 90 um
#   from its nine registers, whose clock pins saw 132 ps of slew at the typical corner
#   (run so-lane-1); with this step the worst register clock pin of the lane read 40 ps
#   at the slow corner on the placement estimate (run cts-probe-5).
# - Latency balancing of the core clock (flow/scripts/clock_balance.tcl).
if {$::env(FLOW_BLOCKS) eq ""} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 40
  estimate_parasitics -placement
  source flow/scripts/clock_balance.tcl
  balance_clock clk 10.0 BUFx4_ASAP7_75t_L 16.0 {estimate_parasitics -placement}
  detailed_placement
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
# The resizer stops at 20% of the instances in hold buffers by default (RSZ-0060); the
# top's tree, balanced to the partitions' insertion delays, needed more than 7,300.
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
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
