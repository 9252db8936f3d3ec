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

# The partitions' insertion delays are read while the partitions keep their own masters.
if {[llength $::env(FLOW_BLOCKS)]} {
  source flow/scripts/clock_balance.tcl
  source flow/scripts/partition_clocks.tcl
  balance_read_insertion
}

# Reserved M6 tracks over the partitions
# The global router counts an M6 gcell that holds any obstruction of a block as full, so
# the ingress broadcast and the write-back went round the lanes through the band (run
# top-band-1). For global routing each partition stands on a copy of its abstract without
# M6 obstructions, and M6 over it keeps a third of its capacity, the reserved tracks. The
# real abstracts come back before the database is saved, for the detailed router.
set swapped {}
foreach name $::env(FLOW_BLOCKS) {
  set source [open build/$name/views/$name.lef]
  set text [read $source]
  close $source
  set obs [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  if {$obs < 0 || ![regsub {\n\s*LAYER M6 ;\n(\s*RECT[^\n]*\n)+} $tail "\n" tail]} {
    error "grt: the $name abstract has no M6 obstruction"
  }
  set text [regsub -all "(MACRO|FOREIGN|END) $name\\y" $head$tail "\\1 ${name}_grt"]
  set copy [open $build_dir/${name}_grt.lef w]
  puts -nonewline $copy $text
  close $copy
  read_lef $build_dir/${name}_grt.lef
  # The timing engine swaps a master only for one with the same timing arcs.
  foreach corner {slow fast} {
    set source [open build/$name/views/${name}_$corner.lib]
    set text [read $source]
    close $source
    regsub {^library \(\w+\)} $text "library (${name}_grt_$corner)" text
    regsub "cell \\(\"$name\"\\)" $text "cell (\"${name}_grt\")" text
    set copy [open $build_dir/${name}_grt_$corner.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $build_dir/${name}_grt_$corner.lib
  }
  set grt_master [[ord::get_db] findMaster ${name}_grt]
  foreach inst [macros_of $name] {
    lappend swapped $inst [$inst getMaster]
    $inst swapMaster $grt_master
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] -layer M6 -adjustment 0.67
  }
}

set report $build_dir/reports/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report -verbose

# Repair
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report

# Partitions' clock pins on the global routes
# The clock-tree stage balanced the partitions' clock pins and the top's registers on
# placement estimates. The same steps run again on the global routes with the same 10 ps
# tolerance, each pass of buffers routed incrementally (flow/scripts/partition_clocks.tcl).
if {[llength $::env(FLOW_BLOCKS)]} {
  set open_edit {global_route -start_incremental}
  set close_edit "detailed_placement; global_route -end_incremental -congestion_report_file $report; \
    estimate_parasitics -global_routing"
  estimate_parasitics -global_routing
  delay_partition_pins clk 10.0 BUFx4_ASAP7_75t_L 26.0 $open_edit $close_edit 1
  delay_top_registers clk 10.0 BUFx4_ASAP7_75t_L 26.0 $open_edit $close_edit
}

# Port budgets from the mean clock arrival on the routed wires
estimate_parasitics -global_routing
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 {*}$setup_repair_flags
# The resizer stops at 20% of the instances in hold buffers by default (RSZ-0060); the
# top's tree, balanced to the partitions' insertion delays, needed more than 7,300.
# A partition's hold moved by 24 ps or more from global to detailed routing: the lane read
# +10.0 ps here and -14.0 ps at sign-off, from evw_data into the write-back port registers
# (runs lane-r8, so-lane-r8), so the partitions repair with a 25 ps margin. The top takes
# its larger margin at the clock-tree stage.
set hold_margin [expr {$level eq "spe_top" ? 10 : 25}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report
check_placement -verbose

set copies {}
foreach {inst master} $swapped {
  lappend copies [[$inst getMaster] getLib]
  $inst swapMaster $master
}
foreach lib [lsort -unique $copies] {
  odb::dbLib_destroy $lib
}

global_connect
check_supplies
estimate_parasitics -global_routing
report_summary grt [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
  instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
save_stage grt
