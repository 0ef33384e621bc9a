source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $::env(PNR_DIR)/place.odb
read_corner_views
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# CLOCK TREES
# A grade may plan the SRAM clock pins ahead of the registers, to give the
# table and capture reads more of the period. By the method "skew" the offset
# is set as each pin's latency, which the tree builder builds as skew and
# then removes. It delays the registers' branches below their split from the
# SRAMs' rather than hurry the SRAMs, so the registers arrive later than
# without the offset. By the method "branch" the tree is built plain and
# each SRAM gets a branch of its own from an earlier net.
set offset_options {}
if {[info exists macro_clock_offset] && $macro_clock_method eq "skew"} {
    set sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
                lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {![llength $sram_clock_pins]} { fail "no SRAM clock pin to set the offset on" }
    set_clock_latency [expr {-$macro_clock_offset}] $sram_clock_pins
    set offset_options [tool_options clock_tree_offsets]
    puts [format "trees: %d SRAM clock pins planned %.2f ns ahead of the registers" \
        [llength $sram_clock_pins] $macro_clock_offset]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis] {*}$offset_options
if {[info exists macro_clock_offset] && $macro_clock_method eq "branch"} { source flow/clock_branches.tcl }

# Spare flops stay free while the trees are built, since the tree builder
# stops on a flop that it may not touch. They are held afterwards, so that
# repair keeps the size that the spare groups were planned with.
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
if {[info exists macro_clock_offset]} { check_macro_clock_offset slow }
report_stage cts
save_stage cts
