source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage route
set reports $::env(PNR_DIR)/reports
set block [ord::get_db_block]

# PARASITICS
# The repair on global routes reaches the hold margin on estimated wires at
# nominal RC. Sign-off times the fast corner on extracted wires at minimum RC,
# which takes 40 to 70 ps of that margin away, so the margin is repaired once
# more here against the same parasitics.
read_corner_parasitics $::env(PNR_DIR)/route
set before_fast [worst_slack -min -corner fast]
set before_slow [worst_slack -min -corner slow]
puts [format "hold: worst %.3f ns at slow, %.3f ns at fast on the extracted routes, margin %.2f ns" \
    $before_slow $before_fast $hold_margin]

# REPAIR
# Cells already placed are locked, so only the new delay buffers are legalized.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
# A layout may trade setup slack for power first: cells on paths that keep
# more than the recovery margin at the slow corner are downsized.
if {[info exists power_recovery]} {
    repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
    puts [format "power: cells downsized on paths with slack, worst setup %.3f ns at slow" [worst_slack -max -corner slow]]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
# A layout may repair slew and load once more, where a hold buffer that
# repair set at the driver's end drives a long wire to an SRAM pin.
if {[info exists repair_after_hold] && $repair_after_hold} { repair_design }
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement -verbose

# CHANGED NETS
# A net whose pins gained a cell, or whose cell was resized, is routed again.
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
        lassign [dict get $places $name] master location status
        if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
        if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} continue
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "changed: $added cells added, $resized cells resized or moved, [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/hold_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_markers $reports/hold_drc.rpt

# CHECKS
tee -variable antenna_report { check_antennas }
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
puts "antennas: $antenna_nets nets over the ratio on the routed wires"
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rule" }
extract_corners $::env(PNR_DIR)/hold
check_macros
check_supplies placed
check_endpoints
set violators [report_stage hold]
save_stage hold
if {$violators} { fail "$violators pins over the slew, capacitance or fanout limits" }
