# STAGE 10 PRODUCTS
# Synthesis builds a product to the time it is given. With the whole period
# it ends each half product in a ripple carry of 15 links, whose carries
# settle one after another and toggle the sums on their way. A bound of about
# half the period asks for wide partial product trees and a prefix carry
# network, whose paths are short and of like depth.
set_max_delay 4.5 -to [get_pins -hierarchical -regexp {.*u_cmul\.(ii|qq|iq|qi)_(high|low)\[.*/D}]

# STAGE 11 AND 12 ADDS
# The 15-bit low add and the 16-bit high add ripple too.
set_max_delay 3.5 -to [get_pins -hierarchical -regexp {.*u_cmul\.low_(i|q|carry_i|carry_q)(\[.*)?/D}]
set_max_delay 2.5 -to [get_pins -hierarchical -regexp {.*u_cmul\.product_(i|q)\[.*/D}]
