# Global routing and timing repair on routed parasitics

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

# Layers
# Partitions route on M2 to M6 and the top on M2 to M7. Clocks keep to M4 and above.
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set report $build_dir/reports/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report -verbose

# Repair
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 {*}$setup_repair_flags
# The resizer stops at 20% of the instances in hold buffers by default (RSZ-0060); the
# top's tree, balanced to the partitions' insertion delays, needed more than 7,300.
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -global_routing
report_summary grt [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
  instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
save_stage grt
