# Global placement and scan stitching

source flow/scripts/common.tcl
source flow/scripts/scan.tcl
source flow/scripts/checks.tcl

load_stage pdn
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -density $::env(DENSITY) -timing_driven
} else {
  global_placement -density $::env(DENSITY)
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
