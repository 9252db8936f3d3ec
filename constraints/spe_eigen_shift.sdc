# spe_eigen in scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_en has no case value here. The tester switches it between shift and capture
# cycles, and its budget below is timed to every SE pin and clock gate's test enable.

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Partition budgets
# The top passes scan_in and scan_out straight to its own ports, which take 3.0 ns of the 10 ns.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_en scan_in* job_valid job_user* cov_valid cov_data* cov_last evo_ready}]
set outputs [get_ports {scan_out* job_ready cov_ready evo_valid evo_data* evo_user* evo_last}]
set_input_delay {*}$outside -max 3500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3500 $outputs
set_output_delay {*}$outside -min 0 $outputs
