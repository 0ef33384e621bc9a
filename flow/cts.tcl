source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $::env(PNR_DIR)/place.odb
read_corner_views
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# CLOCK TREES
# Spare flops stay free while the trees are built, since the tree builder
# stops on a flop that it may not touch. They are held afterwards, so that
# repair keeps the size that the spare groups were planned with.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]
set block [ord::get_db_block]
set spare_flops [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    $inst getName
}]
set_dont_touch [get_cells $spare_flops]

# Every clock net, the gated ones included, is held to the fanout limit.
set crowded {}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $clock_cluster_size} { lappend crowded "[$net getName] ($loads)" }
}
if {[llength $crowded]} { fail "[llength $crowded] clock nets over $clock_cluster_size loads: [lrange $crowded 0 9]" }
foreach clock {clk fb_clk} {
    set fanout [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$fanout > $clock_cluster_size} { fail "$clock drives $fanout pins with no tree" }
}
puts "trees: $clock_nets clock nets, none over $clock_cluster_size loads"

# REPAIR AFTER THE TREE
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_macros
check_supplies placed
check_endpoints
report_clock_skew -digits 3 > $::env(PNR_DIR)/reports/cts_skew.rpt
report_stage cts
save_stage cts
