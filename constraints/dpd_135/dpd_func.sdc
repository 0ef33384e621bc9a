# 135 MHz GRADE
# A0's constraints of the same name, with the period and every crossing and
# reset bound at 7.407 ns, the grade's clock period.

# CLOCKS
set period 7.407
create_clock -name clk -period $period [get_ports clk]
create_clock -name fb_clk -period $period [get_ports fb_clk]

# TEST CONTROLS
# Scan shift is off, and the reset synchronizers and clock gates are in
# circuit, whenever the block runs its function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dpd_common.sdc]

# SAMPLE INPUT AND OUTPUT
set sample_inputs [get_ports {tx_in_i[*] tx_in_q[*] tx_in_valid}]
set sample_outputs [get_ports {tx_out_i[*] tx_out_q[*] tx_out_valid}]
set_input_delay {*}$core -max 4.3 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 3.1 $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# FEEDBACK INPUT
set feedback_inputs [get_ports {fb_i[*] fb_q[*] fb_valid}]
set_input_delay {*}$feedback -max 3.5 $feedback_inputs
set_input_delay {*}$feedback -min 0.0 $feedback_inputs

# CONFIGURATION AND RESPONSES
set packet_inputs [get_ports {cfg_data[*] cfg_valid rsp_ready}]
set packet_outputs [get_ports {cfg_ready rsp_data[*] rsp_valid}]
set_input_delay {*}$core -max 3.9 $packet_inputs
set_input_delay {*}$core -min 0.0 $packet_inputs
set_output_delay {*}$core -max 3.9 $packet_outputs
set_output_delay {*}$core -min 0.0 $packet_outputs

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 on fb_clk.
set scan_budget [expr {0.3 * $period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$feedback -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$feedback -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$feedback -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$feedback -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer
# in their own domain, so they carry a bound of one period in place of a port
# budget, and no hold check.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {rst_n fb_rst_n}]
set_false_path -hold -from [get_ports {rst_n fb_rst_n}]
