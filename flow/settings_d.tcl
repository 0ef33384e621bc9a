# ALL STAGES
set grade dpd_d
set estimate_from_extraction 1              ;# the grade's tree was balanced on estimates 0.14 ns off the extracted spread

# FLOORPLAN
# The outline, the notch and every pin are read from A0's released layout.
set outline_def $::env(OUTLINE_DEF)
set feedback_region {240.0 200.0}           ;# width and height, at the fb_* pins on the south edge

# PLACEMENT
set spare_regions {feedback_registers}      ;# spare cells set down in it join its group
set spare_leaf_by_arrival 1                 ;# flops added after the tree are hung on leaves of mean arrival
set flag_registers {*u_packet.saturation_flag*}
set flag_anchors {*u_summer.clamp_*_DFF* *u_summer.valid_15*_DFF*}   ;# registers that its set term reads
set flag_region {40.0 40.0}                 ;# width and height, at the anchors' centre after the first placement

# CLOCK TREE
# Built for power: leaves aim at a 0.15 ns edge, which saved 1.35 mW of trees
# in run d-L2-s1. Without buf_16 as well (d-L2-s3) the final layout's latest
# register came at 2.004 ns, over A0's 1.80 ns (run d-final-1).
set clock_leaf_slew 0.15
set clock_slew_limit 0.15                   ;# leaves of scattered spare flops reached 0.30 ns in the grade
