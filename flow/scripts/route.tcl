# Detailed routing
# ROUTE_END_ITER caps the router's iterations (64 unless the level sets it); a violation
# report is written after every iteration, so that a long run shows where its violations lie.

source flow/scripts/common.tcl

read_db $build_dir/grt.odb
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Partition sides
# The partitions' abstracts leave 1.08 um at their east and west sides and at their north
# edge open on M1 to M4, where their own M2 rails end. A top wire there started 19 nm
# corner to corner from a lane's rail end (M2.S.6 at (391.95, 152.39) um, run so-top-r9), a
# rule that the router does not check, so each partition's whole outline is blocked on
# those layers. Their pins are on M5 and M6.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FLOW_BLOCKS)} continue
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set end_iter 64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $end_iter -verbose 1

set violations [detailed_route_num_drvs]
report_summary route [dict create router_violations $violations]
save_stage routed
