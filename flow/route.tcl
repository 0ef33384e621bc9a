source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage grt
set reports $::env(PNR_DIR)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# MARKERS
check_markers $reports/route_drc.rpt

# CHECKS
tee -variable antenna_report { check_antennas }
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
puts "antennas: $antenna_nets nets over the ratio on the routed wires"
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rule" }
extract_corners $::env(PNR_DIR)/route
check_macros
check_supplies placed
check_endpoints
set violators [report_stage route]
save_stage route
if {$violators} { fail "$violators pins over the slew, capacitance or fanout limits" }
