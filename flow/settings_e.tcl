# ALL STAGES
set grade dpd_e
set capture_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set estimate_from_extraction 1              ;# as D

# FLOORPLAN
# 332 rows under a 2,400 um box, 3,066,336 um2. Every signal pin of the
# 1024x64 is on its south face, so the gap between the two capture SRAMs and
# the strip beside the notch shrink to the side halo.
set die_size {2400.0 1277.64}
set capture_rows 1
set capture_gap 5.0
set east_strip 5.0
set output_capture_instances {*u_capture.g_ram?0?.*}
set clock_pin_x 1460.0                      ;# just east of the table block, near the middle of the registers' span
set feedback_region {240.0 200.0}           ;# width and height, at the fb_* pins on the south edge

# PLACEMENT
set spare_regions {feedback_registers}      ;# spare cells set down in it join its group
set spare_leaf_by_arrival 1                 ;# flops added after the tree are hung on leaves of mean arrival
set flag_registers {*u_packet.saturation_flag*}
set flag_anchors {*u_summer.clamp_*_DFF* *u_summer.valid_15*_DFF*}   ;# registers that its set term reads
set flag_region {40.0 40.0}                 ;# width and height, at the anchors' centre after the first placement
set placed_utilization_limit 0.75

# CLOCK TREE
# D's tree settings for power.
set clock_leaf_slew 0.15
set clock_slew_limit 0.15
# With A0's bound of 0.15 ns on the tree's own skew, the gated subtrees of
# the table gain registers of terms 1 and 3 came 0.213 ns after the earliest
# register on the extracted wires at the slow corner (run e-1).
set clock_max_skew 0.12
