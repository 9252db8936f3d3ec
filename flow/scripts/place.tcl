# Placement repair and detailed placement

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage gplace
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Port buffers
# A partition's ports each get a buffer at the pin, which the timing repairs keep, so that
# the view gives the top one buffer's load at each pin and the long wire inside is timed
# in the partition. The lane's first cell behind evw_data[124] had stood 86 um from its
# pin, the view gave the pin 23 fF, and flat timing read 1,328 ps of slew there (run
# flat-final-1). Marked dont_touch, they stopped the repairs on every net that they load
# (RSZ-3006, RSZ-3009), so they are kept by the setup repair's -skip_buffer_removal instead.
if {$level eq "spe_top"} {
  buffer_ports -inputs -outputs
} else {
  buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
  buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set anchored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr anchored
  }
  puts "place: $anchored port buffers at their pins"
}

# Electrical repair
if {[llength [macros_of spe_lane]] > 0} {
  # A bound on the wire length puts repeaters into the band below each lane on the long
  # bus wires that run to the lanes from the logic band.
  repair_design -max_wire_length 100
} else {
  repair_design
}
detailed_placement

# Timing repair at both corners
# Clocks are still ideal, so hold is repaired with a small margin and again after the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}$setup_repair_flags
repair_timing -hold -hold_margin 5
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_macros
check_supplies
estimate_parasitics -placement
report_summary place [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
  instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
save_stage placed
write_def $build_dir/placed.def
