# 135 MHz GRADE
# A0's constraints of the same name, with the period and every crossing and
# reset bound at 7.407 ns, the grade's clock period.

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {tx_out_i[*] tx_out_q[*] tx_out_valid}]

# CLOCK REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set feedback [at_mean_arrival fb_clk]

# CLOCK CROSSINGS
set core_registers [all_registers -clock clk]
set feedback_registers [all_registers -clock fb_clk]

# Every path between the two clocks ends in a synchronizer, or in a FIFO word
# that a synchronized Gray pointer qualifies. A bound of one functional period
# (also in shift) keeps the pointer bits within one code of each other, and
# hold means nothing between unrelated clocks. The bound starts at registers
# only, because in shift scan_en is timed from clk into fb_clk registers as an
# ordinary input.
set_max_delay 7.407 -ignore_clock_latency -from $core_registers -to [get_clocks fb_clk]
set_max_delay 7.407 -ignore_clock_latency -from $feedback_registers -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks fb_clk]
set_false_path -hold -from $feedback_registers -to [get_clocks clk]
