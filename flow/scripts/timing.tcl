# Timing of a placed level in one mode, clocks ideal

source flow/scripts/common.tcl

set mode $::env(MODE)
load_stage placed
set_dont_use $::env(DONT_USE_CELLS)
read_constraints constraints/${level}_$mode.sdc
estimate_parasitics -placement

set report $build_dir/reports/timing_$mode.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Endpoints by register, for the list of long RTL paths
set worst $build_dir/reports/worst_endpoints_$mode.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $worst

report_summary timing_$mode [dict create \
  setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]
