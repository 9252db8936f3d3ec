# Placement repair and detailed placement

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage gplace
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Port buffers
# The partitions' port buffers go in before global placement (flow/scripts/gplace.tcl).
if {$level eq "spe_top"} {
  buffer_ports -inputs -outputs
}

# Tie cells
# Synthesis leaves one tie cell for all its loads: at the top one TIEHIx1 drove 13 set and
# reset pins across the die with 0.78 ns of slew (run so-top-r9), against 320 ps. Each
# load gets a tie cell of its own beside it.
foreach vt $vt_flavors {
  foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
    if {[llength [get_lib_cells -quiet */${cell}_ASAP7_75t_$vt]]} {
      repair_tie_fanout -separation 0 ${cell}_ASAP7_75t_$vt/$pin
    }
  }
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
