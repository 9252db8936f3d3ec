# spe_lane functional constraints (ps, fF), scan_en left free for the flow
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1017 [get_ports clk]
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
# Every pin is registered inside the lane, so the top keeps most of the cycle.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_en scan_in* vin_valid vin_data* vin_slot* vin_user* vin_last vout_ready
  cov_req_valid cov_req_slot* cov_rsp_ready evw_valid evw_data* evw_slot* evw_word* evw_last
  cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set outputs [get_ports {scan_out* vin_ready vout_valid vout_data* vout_user* vout_last cov_req_ready
  cov_rsp_valid cov_rsp_data* cov_rsp_last evw_ready cfg_ready cfg_rvalid cfg_rdata*}]
set_input_delay {*}$outside -max 700 $inputs
# vout_ready and cov_rsp_ready enable the clock gates of the output registers, which see the
# clock ahead of the registers' mean by the tree below the gate (140 ps behind cov_rsp_ready
# on lane-r10) and take 68 ps of setup at the gate. The 600 ps budget left -24.2 ps after the
# clock-tree stage of lane-r10, so they get 500 ps; the top drives both from registers
# through one gate.
set_input_delay {*}$outside -max 500 [get_ports {vout_ready cov_rsp_ready}]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 $outputs
set_output_delay {*}$outside -min 0 $outputs
