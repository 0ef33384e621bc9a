# SETTINGS OF THE 135 MHZ GRADE
# Read after flow/settings.tcl, under the same section names, and only by the
# grade's stages. Every value here replaces A0's.

# ALL STAGES
set grade dpd_135
set period 7.407

# FLOORPLAN
# The outline, the notch and every pin are read from A0's released layout.
set outline_def $::env(OUTLINE_DEF)
set feedback_region {240.0 200.0}           ;# width and height, at the fb_* pins on the south edge

# PLACEMENT
set setup_goal -0.37                        ;# 5% of the period, at the slow corner before the tree
set spare_regions {feedback_registers}      ;# spare cells set down in it join its group

# CLOCK TREE
set clock_insertion_limit 1.48              ;# 20% of the period, as A0's 1.8 ns of 8.695
set macro_clock_offset 0.40                 ;# SRAM clock pins ahead of the registers' mean arrival, slow corner
set macro_clock_method skew                 ;# built by the tree builder; "branch" was tried in run g135-b
set macro_branch_reach 800.0                ;# method branch: from an SRAM's clock pin to the driver that feeds its branch
set macro_branch_buffer sg13g2_buf_8        ;# method branch: drives the SRAM's clock pins
set macro_branch_delay sg13g2_buf_4         ;# method branch: up to two ahead of it, to fill the steps between levels
