# ENVELOPE SQUARES AND SUM
# The envelope's narrow squares and its sum of six terms also take the whole
# period and ripple. They are bounded as the products are.
set_max_delay 4.0 -to [get_pins -hierarchical -regexp {u_envelope\.(high_high|high_low|low_low)_(i|q)\[.*/D}]
set_max_delay 4.5 -to [get_pins -hierarchical -regexp {u_envelope\.radicand\[.*/D}]
