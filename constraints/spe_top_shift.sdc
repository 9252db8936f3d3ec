# spe_top in scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Scan enable is held high while the tester shifts. Left free, its 3.0 ns on either clock
# would reach the other clock's registers past the 1.0 ns that bounds every crossing, so
# sign-off does not time it here, and flat timing times it in shift mode instead.
set_case_analysis 1 [get_ports scan_en]

# Tester clocks

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress
set ingress_in [get_ports {ing_valid ing_data* ing_user* ing_last}]
set_input_delay {*}$core -max 3000 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 3000 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# Egress
set egress_out [get_ports {egr_valid egr_data* egr_user* egr_last}]
set_output_delay {*}$core -max 3000 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 3000 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 3000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Test ports
# Chain 23 runs on hclk and the other chains on clk, and scan_en reaches both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay {*}$core -max 3000 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[23] scan_en}] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[23] scan_en}] -add_delay
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[23]}]

# Resets
# rst_n and hresetn are asynchronous and reach only the reset synchronizers, whose
# first two stages assert at once; bound their delay and leave their hold free.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock-domain crossings
# clk and hclk are asynchronous. Every path between them ends on a synchronizer's first
# stage or on a register that a synchronized request enables, so each is bounded to one
# core cycle as in functional mode and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
