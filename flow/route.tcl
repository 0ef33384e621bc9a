source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage grt
set reports $::env(PNR_DIR)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# MARKERS
# A port on the notch's edges touches the notch, which the router takes for an
# obstruction. Those markers are counted apart, and any other one fails the
# stage.
set notch [notch_box]
set markers 0
set at_notch 0
set others {}
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set sources ""
    foreach line [split [read $channel] \n] {
        regexp {srcs:(.*)} $line -> sources
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        incr markers
        lassign [lmap value $notch {um $value}] notch_x notch_y
        set port [regexp {net:(tx_out_\S+) obstruction:\s*$} $sources]
        set on_edge [expr {(abs($x0 - $notch_x) < 0.01 && abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y)
            || (abs($y0 - $notch_y) < 0.01 && abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x)}]
        if {$port && $on_edge} {
            incr at_notch
        } else {
            lappend others [string trim $sources]
        }
    }
    close $channel
}
puts "drc: $markers router markers, $at_notch of them where a port meets the notch"
if {[llength $others]} { fail "[llength $others] router markers, first [lrange $others 0 4]" }

# CHECKS
tee -variable antenna_report { check_antennas }
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
puts "antennas: $antenna_nets nets over the ratio on the routed wires"
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rule" }
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(PNR_DIR)/route.spef
read_spef $::env(PNR_DIR)/route.spef
check_macros
check_supplies placed
check_endpoints
set violators [report_stage route]
save_stage route
if {$violators} { fail "$violators pins over the slew, capacitance or fanout limits" }
