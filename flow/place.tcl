source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $::env(PNR_DIR)/pdn.odb
read_views
read_constraints $::env(FUNC_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# PORT BUFFERS AND REPAIR
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement

# SECOND PLACEMENT
# The first placement saw neither the port buffers nor the repair trees, and
# the buffers of its own timing repair can land in the notch or on an SRAM,
# from where legalization moves them up to 200 um. An incremental pass places
# the repaired netlist, with the port buffers held at their pins, where the
# port budgets start.
set held {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    lappend held [[lindex [$net getITerms] 0] getInst]
}
foreach inst $held { $inst setPlacementStatus FIRM }

# A grade may hold a register in a small region at the centre of the
# registers whose logic feeds it, as placed by the first pass.
if {[info exists flag_region]} {
    lassign $flag_region region_width region_height
    set block [ord::get_db_block]
    set anchors [lmap inst [$block getInsts] { if {![matches $flag_anchors [$inst getName]]} continue; set inst }]
    set flags [lmap inst [$block getInsts] { if {![matches $flag_registers [$inst getName]]} continue; set inst }]
    if {![llength $anchors] || ![llength $flags]} { fail "flag region: [llength $anchors] anchors, [llength $flags] registers" }
    set xs [lmap inst $anchors { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $anchors { lindex [$inst getLocation] 1 }]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set region [odb::dbRegion_create $block flag_registers]
    odb::dbBox_create $region [expr {$centre_x - [dbu [expr {$region_width / 2}]]}] \
        [expr {$centre_y - [dbu [expr {$region_height / 2}]]}] [expr {$centre_x + [dbu [expr {$region_width / 2}]]}] \
        [expr {$centre_y + [dbu [expr {$region_height / 2}]]}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region flag_registers]
    foreach inst $flags { $group addInst $inst }
    puts [format "regions: flag_registers holds %d registers at (%.0f, %.0f), the centre of %d anchors" \
        [llength $flags] [um $centre_x] [um $centre_y] [llength $anchors]]
}
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement

# CONTROL TREES
# The timing repair inside placement strings its buffers one after another on
# the reset and scan enable nets, up to forty deep. Those buffers are taken
# out, and the trees are built again for load and slew.
set tree_buffers {}
set pending [control_nets 100]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match $buffer_cells [[$inst getMaster] getName]]} continue
        if {[dict exists $tree_buffers $inst]} continue
        dict set tree_buffers $inst 1
        foreach term [$inst getITerms] { if {[$term isOutputSignal]} { lappend pending [$term getNet] } }
    }
}
if {[dict size $tree_buffers]} { remove_buffers {*}[lmap inst [dict keys $tree_buffers] { $inst getName }] }
estimate_parasitics -placement
repair_design
detailed_placement
puts "trees: [dict size $tree_buffers] buffers of the control trees rebuilt"

# SCAN AND SPARES
# Both come last: the chains follow the final places, and the spare grid covers
# every cell that the layout holds, repair buffers of the chains included.
source flow/scan.tcl
estimate_parasitics -placement
repair_design
detailed_placement
source flow/spares.tcl
write_chains $::env(PNR_DIR)/scan_chains.txt
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# CHECKS
check_macros
check_supplies placed
check_endpoints

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "setup: worst %.3f ns, total %.3f ns, goal %.2f ns, %s" $wns $tns $setup_goal \
    [expr {$wns >= $setup_goal ? "met" : "missed"}]]
puts [format "hold: worst %.3f ns with ideal clocks" [worst_slack -min]]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
puts [format "area: %d cells, %.0f um2 of standard cells" $cells $cell_area]
save_stage place

# CONGESTION
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file delete $reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
# The router writes no report when no gcell edge is over its capacity.
set edges 0
set overflow 0
if {[file exists $reports/place_congestion.rpt]} {
    set congestion [open $reports/place_congestion.rpt]
    foreach line [split [read $congestion] \n] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
            incr edges
            incr overflow [expr {$usage - $capacity}]
        }
    }
    close $congestion
}
puts "congestion: $edges gcell edges over the adjusted capacity, overflow $overflow tracks"
