# Global placement and scan stitching

source flow/scripts/common.tcl
source flow/scripts/scan.tcl
source flow/scripts/checks.tcl

load_stage pdn
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# A partition's ports each get a buffer at the pin, held there through global placement and
# kept by the setup repair, so that the view gives the top one buffer's load at each pin and
# the wire from the pin inwards is timed in the partition. The lane's first cell behind
# evw_data[124] had stood 86 um from its pin, the view gave the pin 23 fF, and flat timing
# read 1,328 ps of slew there (run flat-final-1). Put in after global placement, they missed
# 228 of the lane's 314 inputs, because buffer_ports skips an input that already drives a
# buffer and timing-driven placement had put one on many of them, up to 105 um inside (run
# lane-r5). Marked dont_touch, they stopped the repairs on every net that they load
# (RSZ-3006, RSZ-3009).
set anchored {}
if {$level ne "spe_top"} {
  buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
  buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
  set block [ord::get_db_block]
  set core [$block getCoreArea]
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
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
  puts "gplace: [llength $anchored] port buffers at their pins"
}

if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -density $::env(DENSITY) -timing_driven
} else {
  global_placement -density $::env(DENSITY)
}
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Scan chains
# Chains are cut into vertical slabs and swept in rows 5 um deep.
set ::scan_lengths {}
set chains [scan_stitch [scan_domains] $::env(SCAN_MAX_FLOPS) 5.0]
set file [open $build_dir/reports/scan_chains.txt w]
puts $file [join $chains \n]
close $file

check_constrained
global_connect
check_macros
check_supplies 0

estimate_parasitics -placement
set summary [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] instances [llength [[ord::get_db_block] getInsts]]]
dict for {chain length} $::scan_lengths {
  dict set summary chain_$chain $length
}
report_summary gplace $summary
save_stage gplace
