source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage cts
set reports $::env(PNR_DIR)/reports

# GLOBAL ROUTE
# The router stops on overflow of the real capacity. The report names the
# gcell edges that only the adjusted capacity leaves short, which the detailed
# router usually absorbs.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
proc congestion {report} {
    set edges 0
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
                incr edges
                incr overflow [expr {$usage - $capacity}]
            }
        }
        close $channel
    }
    list $edges $overflow
}
file delete $reports/grt_congestion.rpt
global_route -congestion_report_file $reports/grt_congestion.rpt
lassign [congestion $reports/grt_congestion.rpt] edges overflow
puts "congestion: $edges gcell edges over the adjusted capacity by $overflow tracks after the first route"

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
puts [format "setup: worst %.3f ns before repair on global routes" [worst_slack -max]]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# SPARES FOR THE NEW CELLS
# A new spare flop sits on a chain right ahead of a register, so its own scan
# link gets hold repair too.
source flow/spare_cover.tcl

# A grade may upsize the leaf buffers of the clock trees whose output slew at
# the slow corner lies over a limit, such as leaves that reach scattered
# spare flops. Buffers that drive buffers stay, so the balance of the
# branches holds.
if {[info exists clock_slew_limit]} {
    estimate_parasitics -global_routing
    set resized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        set inst [$driver getInst]
        set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$size < 0} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} { set leaf 0 }
        }
        if {!$leaf} continue
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        if {[get_property $pin slew_max] <= $clock_slew_limit} continue
        foreach master [lrange $clock_buffers [expr {$size + 1}] end] {
            replace_cell [$inst getName] $master
            estimate_parasitics -global_routing
            if {[get_property $pin slew_max] <= $clock_slew_limit} break
        }
        incr resized
        puts [format "trees: %s upsized to %s, slew %.3f ns" [$inst getName] [[$inst getMaster] getName] \
            [get_property $pin slew_max]]
    }
    puts "trees: $resized clock leaf buffers upsized for a slew of $clock_slew_limit ns"
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# Diodes go in on the global routes, and the detailed router bridges what is
# left on upper layers.
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
global_connect
check_placement -verbose
tee -variable antenna_report { check_antennas }
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
puts "antennas: $diodes diodes, $antenna_nets nets over the ratio on global routes"

# CHECKS
file delete $reports/grt_congestion.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
lassign [congestion $reports/grt_congestion.rpt] edges overflow
puts "congestion: $edges gcell edges over the adjusted capacity by $overflow tracks, none over the real capacity"
estimate_parasitics -global_routing
check_macros
check_supplies placed
check_endpoints
report_stage grt
save_stage grt
write_guides $::env(PNR_DIR)/grt.guide
