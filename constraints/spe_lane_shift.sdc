# spe_lane in scan shift mode (ps, fF)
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Partition budgets
# The top passes scan_in and scan_out straight to its own ports, which take 3.0 ns of the 10 ns.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_en scan_in* vin_valid vin_data* vin_slot* vin_user* vin_last vout_ready
  cov_req_valid cov_req_slot* cov_rsp_ready evw_valid evw_data* evw_slot* evw_word* evw_last
  cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set outputs [get_ports {scan_out* vin_ready vout_valid vout_data* vout_user* vout_last cov_req_ready
  cov_rsp_valid cov_rsp_data* cov_rsp_last evw_ready cfg_ready cfg_rvalid cfg_rdata*}]
set_input_delay {*}$outside -max 3500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3500 $outputs
set_output_delay {*}$outside -min 0 $outputs
