# Detailed routing

source flow/scripts/common.tcl

read_db $build_dir/grt.odb
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
report_summary route [dict create router_violations $violations]
save_stage routed
