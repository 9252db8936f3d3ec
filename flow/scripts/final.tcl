# Fill, final checks and the level's outputs: database, DEF, netlist and parasitics

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

load_stage eco
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Fill
# Every empty site gets a filler or a decap cell, so that the wells and rails run through.
set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_macros
check_supplies

# Outputs
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Port budgets from the mean clock arrival on the extracted wires
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

report_summary final [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
  instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [std_cell_area]]
