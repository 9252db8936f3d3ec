# Clock gates beside their registers, after placement and before the clock tree
#
# The placer leaves a clock gate by its enable logic, since it does not pull on the gated
# clock net. At the top the gate of the write-back stages stood 220 um from the centroid
# of its 139 registers, whose clock then ran through six wire repeaters and came 114 ps
# after the registers' mean, and the 1,024 registers of the scheduler's buffer came 82 ps
# late behind a gate 156 um away (run top-r7, global route, slow corner). Each gate of more
# than eight registers moves to their centroid, so that its tree starts among them, and
# the enable's longer wire is repaired here and in the clock-tree stage's setup repair.

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage placed
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gate_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [gate_sinks $net]
  if {[llength $sinks] <= 8} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {int($sum_x / [llength $sinks])}]
  set y [expr {int($sum_y / [llength $sinks])}]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "clock_gates: %s, %d registers, moved %.1f um to (%.1f, %.1f)" [$gate getName] \
    [llength $sinks] [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [microns $x] [microns $y]]
  incr moved
}
puts "clock_gates: $moved clock gates moved"
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_summary place [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
  instances [llength [$block getInsts]] cell_area_um2 [std_cell_area]]
save_stage placed
write_def $build_dir/placed.def
