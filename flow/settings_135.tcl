# SETTINGS OF THE 135 MHZ GRADE
# Read after flow/settings.tcl, under the same section names, and only by the
# grade's stages. Every value here replaces A0's.

# ALL STAGES
set grade dpd_135
set period 7.407
set estimate_from_extraction 1              ;# the tree was balanced on estimates 0.14 ns off the extracted spread (run g135-5)

# FLOORPLAN
# The outline, the notch and every pin are read from A0's released layout.
set outline_def $::env(OUTLINE_DEF)
set feedback_region {240.0 200.0}           ;# width and height, at the fb_* pins on the south edge

# PLACEMENT
set setup_goal -0.37                        ;# 5% of the period, at the slow corner before the tree
set spare_regions {feedback_registers}      ;# spare cells set down in it join its group
set spare_leaf_by_arrival 1                 ;# flops added after the tree were the latest registers (run g135-6)
set flag_registers {*u_packet.saturation_flag*}   ;# B's saturation flag
set flag_anchors {*u_summer.clamp_*_DFF* *u_summer.valid_15*_DFF*}   ;# registers that its set term reads
set flag_region {40.0 40.0}                 ;# width and height, at the anchors' centre after the first placement

# CLOCK TREE
set clock_insertion_limit 1.48              ;# 20% of the period, as A0's 1.8 ns of 8.695
set clock_slew_limit 0.15                   ;# leaves of scattered spare flops reached 0.30 ns (run g135-7)
set macro_clock_offset 0.40                 ;# SRAM clock pins ahead of the registers' mean arrival, slow corner
set macro_clock_window {0.30 0.55}          ;# accepted as built: the table read's budget below, the SRAM inputs' above
set macro_clock_method skew                 ;# built by the tree builder; "branch" was tried in run g135-b
set macro_branch_reach 800.0                ;# method branch: from an SRAM's clock pin to the driver that feeds its branch
set macro_branch_buffer sg13g2_buf_8        ;# method branch: drives the SRAM's clock pins
set macro_branch_delay sg13g2_buf_4         ;# method branch: up to two ahead of it, to fill the steps between levels
