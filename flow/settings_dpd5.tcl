# SETTINGS OF THE DERIVATIVE DPD5
# Read after flow/settings.tcl, under the same section names, and only by
# dpd5's stages. Every value here replaces A0's.

# ALL STAGES
set grade dpd5
set period 8.695
set estimate_from_extraction 1              ;# as the grade: the tree is balanced on extracted estimates

# FLOORPLAN
# Five tables in two rows on one channel: three below (MX), two above (R0),
# with the empty slot at the east end of the upper row. The width follows
# from the lower row and the east strip under the arm, and the height from
# 52% at the start.
set table_rows {3 2}
set outline_rule table_row
set output_pin_span 190.0                   ;# tx_out_q and tx_out_valid, up from the notch's corner
set clock_pin_gap 2                         ;# clk in the gap after the lower row's second table
set index_region {60.0 60.0}                ;# 33 flops at five terms
set index_centre span                       ;# midway between the outermost address pin groups
set index_reach 800.0                       ;# the 350 um channel adds 75 um of height to the plan's 780 um
set feedback_region {240.0 200.0}           ;# width and height, at the fb_* pins on the south edge
# Each term's tap register at its own table's pin edge.
set term_taps {
    0 {*u_delay.chain_??9?*_DFF*}
    1 {*u_delay.chain_??10?*_DFF*}
    2 {*u_delay.chain_??11?*_DFF*}
    3 {*u_delay.chain_??12?*_DFF*}
    4 {*u_delay.cross_?*_DFF*}
}
# With its first multiplier stage: the registers of the partial products and
# the 4,650 to 4,710 gates in front of them, about 58,000 um2 a term.
set term_stage_registers {*g_term?%k?.u_cmul.??_high*_DFF* *g_term?%k?.u_cmul.??_low*_DFF*}
set term_region {685.0 125.0}               ;# width and height, about 68% full at synthesis
set term_region_offset 10.0                 ;# beyond the pin-edge halo, clear of the read registers
# Two facing stage regions and the index region between them.
set table_channel 350.0

# PLACEMENT
set setup_goal -0.43                        ;# 5% of the period, at the slow corner before the tree
# Spare cells set down in a region join its group. Left out, the legalizer
# pushed a group out of the feedback region, 100.5 um from a cell (run dpd5-flow-2).
set spare_regions {feedback_registers index_registers term_0 term_1 term_2 term_3 term_4}

# CLOCK TREE
# The grade's tree settings, with the insertion limit at 20% of the period,
# and without the grade's SRAM clock offset. Built as skew on 3,794 sinks,
# an offset of 0.40 ns put the latest register at 1.873 ns and the spread at
# 0.205 ns (run dpd5-flow-1); without it the latest is 1.309 ns (run dpd5-cts-1).
set clock_insertion_limit 1.739
set clock_slew_limit 0.15
set spare_leaf_by_arrival 1

# DETAILED ROUTE
# The address nets run up to 800 um from the index region. Hold repair set
# buffers at their driver's end, and four of six trial layouts ended with an
# SRAM address pin over the 0.60 ns slew limit (runs dpd5-cts-1 to dpd5-cts-6).
set repair_after_hold 1
