# ALL STAGES
set threads 8                               ;# pinned by the make include
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set table_master RM_IHPSG13_2P_512x32_c2_bm_bist
set capture_master RM_IHPSG13_1P_512x64_c2_bm_bist
set corner slow_1p08V_125C
set derate 0.05
set min_signal_layer Metal2                 ;# Metal1 holds rails and cell pins
set max_signal_layer Metal5
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set buffer_cells sg13g2_buf_*
set fanout_limit 8                          ;# the library's, on clock nets too

# CORNERS
# The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner.
set typical_corner typ_1p20V_25C
set fast_corner fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set extraction_rules $platform/rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}   ;# sign-off's maximum and minimum RC against the nominal extraction

# FLOORPLAN
set utilization 0.52                        ;# cells with scan flops plus macros, over the L-shaped core
set aspect_ratio 0.6184                     ;# bounding box height over width
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.4
set site_width 0.48
set row_height 3.78
set core_margin {10.08 11.34}               ;# x and y, whole sites and rows
set table_channel 200.0
set capture_channel 100.0
set table_gap 60.0                          ;# between the columns of each block, a routing channel
set capture_gap 40.0
set east_strip 20.0                         ;# least room between the capture block and the notch
set pin_edge_halo 10.0
set side_halo 5.0
set output_capture_instances {*u_capture.g_ram?0?.* *u_capture.g_ram?1?.*}
set index_registers {*u_envelope.magnitude?*_DFF* *u_envelope.delayed_index?*_DFF*}
set index_region {40.0 60.0}                ;# width and height, midway between the address pin groups
set tap_registers {*u_delay.chain_??9?*_DFF* *u_delay.chain_??10?*_DFF* *u_delay.chain_??11?*_DFF* *u_delay.cross_?*_DFF*}
set tap_region {120.0 120.0}                ;# width and height, at the east mouth of the table channel
set index_reach 420.0                       ;# from each magnitude flop to each address pin group
set read_reach 100.0                        ;# from each read register to its DOUT pin
set track_pitch {0.48 0.42}                 ;# the cells' grid, Metal1 to Metal5
set pin_layers {Metal2 Metal3}              ;# on horizontal and on vertical edges
set pin_pitch 6.0
set tie_cells {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_strap_offset 10.0                 ;# lands one VDD strap on each macro's VDD! stubs
set macro_strap_spacing 2.0
set chip_strap_pitch 200.0                  ;# TopMetal2 of the chip, one VDD and one VSS strap a pitch
set chip_strap_offset 100.0
set chip_strap_spacing 10.0

# PLACEMENT
set place_density 0.60
set place_seed 1                            ;# seeds 1 to 4 close within 0.1 ns, and a fixed one makes runs repeat
if {[info exists ::env(PLACE_SEED)]} { set place_seed $::env(PLACE_SEED) }   ;# seed runs, each in a folder of its own
set port_buffer sg13g2_buf_4                ;# port nets run up to a millimetre
set scan_chains {clk 8 fb_clk 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band 40.0                          ;# height of the bands that the chains walk
set spare_pitch 140.0                       ;# 100 um times the square root of two
set spare_reach 100.0
set spare_slack 5.0                         ;# legalization moves a group by up to this much
set spare_small {sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1}
set spare_rounding {sg13g2_xor2_1 10 sg13g2_and2_1 10 sg13g2_nand2_1 6 sg13g2_or2_1 10 sg13g2_nor2_1 6
    sg13g2_inv_1 2 sg13g2_dlygate4sd1_1 2}
set spare_saturation {sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_and2_1 3 sg13g2_or2_1 3 sg13g2_nand2_1 2
    sg13g2_nor2_1 2 sg13g2_inv_1 2}
set spare_tie sg13g2_tielo/L_LO
set spare_tie_fanout 8
set magnitude_register {*u_envelope.magnitude?*_DFF*}
set saturation_logic {*u_summer.result_*_DFF*}
set status_register {*u_packet.queue?*_DFF*}   ;# the response queue that takes the status words
set rounding_reach 50.0                     ;# from the magnitude register
set saturation_reach 100.0                  ;# from the saturation registers of the summer
set spare_share {0.015 0.025}               ;# of the cell area
set setup_goal -0.43                        ;# 5% of the period, at the slow corner before the tree
set placed_utilization_limit 0.60

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size $fanout_limit
set clock_max_skew 0.15
set clock_skew_limit 0.20                   ;# the tree's bound and what routing may add
set clock_insertion_limit 1.80
set setup_margin 0.05
set hold_margin 0.10                        ;# the SRAM inputs ask up to 1.0 ns of hold at the slow corner

# GLOBAL ROUTE
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                       ;# percent below the allowed ratios

# DETAILED ROUTE
set route_end_iteration 64

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap, which breaks M1.b

# GRADE
# A speed grade names a file of its own settings, which are read after these
# and override them. No stage of A0 reads this section.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
