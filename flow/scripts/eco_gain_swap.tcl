# Threshold-voltage swaps on the changed lane's final layout
# The late change's cells are placed and repaired on global-route timing, where run
# eco-gain-2 read setup -9 to -15 ps on the gain's rounding and saturation. Once routed
# and extracted, the cells on the paths that still miss setup or hold take another
# threshold voltage of the same size, as the timing ECO's mode 3 does on the lane's own
# layout (flow/scripts/eco.tcl): the layouts differ only in the implant layers, so every
# cell keeps its place and every wire stays. The final database, DEF, netlist and SPEF are
# then written again. Clock gates keep their cell.

source flow/scripts/common.tcl
set build_dir $::env(ECO_BUILD)
file mkdir $build_dir/reports
source flow/scripts/vt_swap.tcl

proc read_final_spef {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
}

proc timing_on_final_spef {} {
  # Port budgets from the mean clock arrival on the extracted wires, then the loads again
  read_final_spef
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  read_final_spef
}

load_stage final
set block [ord::get_db_block]
timing_on_final_spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco_swap: before, setup %.1f ps, hold %.1f ps (extracted)" $setup_before $hold_before]

set swapped [swap_rounds eco_swap]

if {$swapped} {
  save_stage final
  write_def $build_dir/final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
  # Extraction in a session of its own, since extract_parasitics rewrites the wires it reads
  exec env ECO_EXTRACT=$build_dir/final.odb ECO_SPEF=$build_dir/final.spef openroad -no_init -no_splash \
    -exit flow/scripts/eco_gain.tcl >@ stdout 2>@ stderr
  timing_on_final_spef
}
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "eco_swap: after, setup %.1f ps, hold %.1f ps (extracted, %d cells swapped, wires unchanged)" \
  $setup_after $hold_after $swapped]
report_summary final [dict create setup_before_swap_ps $setup_before hold_before_swap_ps $hold_before \
  swapped_cells $swapped setup_wns_ps $setup_after setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps $hold_after hold_tns_ps [total_negative_slack -min] \
  instances [llength [$block getInsts]] cell_area_um2 [std_cell_area]]
