# 135 MHz GRADE
# A0's constraints of the same name, with the period and every crossing and
# reset bound at 7.407 ns, the grade's clock period.

# CLOCKS
set period 40.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name fb_clk -period $period [get_ports fb_clk]

# TEST CONTROLS
# test_mode stays high through scan test. scan_en is left free, so that its
# buffer tree is built and timed like any other input.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dpd_common.sdc]

# PORTS ON CLK
# The tester drives and samples every port at 30% of the shift period,
# resets included, since test_mode takes the reset synchronizers out of the
# path. Chains 0 to 7 run on clk.
set budget [expr {0.3 * $period}]
set core_inputs [get_ports {tx_in_i[*] tx_in_q[*] tx_in_valid cfg_data[*] cfg_valid rsp_ready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {tx_out_i[*] tx_out_q[*] tx_out_valid cfg_ready rsp_data[*] rsp_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# PORTS ON FB_CLK
# Chain 8 runs on fb_clk.
set feedback_inputs [get_ports {fb_i[*] fb_q[*] fb_valid fb_rst_n scan_in[8]}]
set_input_delay {*}$feedback -max $budget $feedback_inputs
set_input_delay {*}$feedback -min 0.0 $feedback_inputs
set_output_delay {*}$feedback -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$feedback -min 0.0 [get_ports {scan_out[8]}]
