# Detailed routing
# ROUTE_END_ITER caps the router's iterations (64 unless the level sets it); a violation
# report is written after every iteration, so that a long run shows where its violations lie.

source flow/scripts/common.tcl

read_db $build_dir/grt.odb
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set end_iter 64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $end_iter -verbose 1

set violations [detailed_route_num_drvs]
report_summary route [dict create router_violations $violations]
save_stage routed
