source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage hold

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "fill: $fillers filler cells"

# CHECKS
# Fill adds no wire, so the parasitics of the hold repair still hold.
read_corner_parasitics $::env(PNR_DIR)/hold
foreach suffix {"" _slow _fast} {
    file copy -force $::env(PNR_DIR)/hold$suffix.spef $::env(PNR_DIR)/final$suffix.spef
}
check_macros
check_supplies placed
check_endpoints
set violators [report_stage final]
save_stage final
if {$violators} { fail "$violators pins over the slew, capacitance or fanout limits" }
