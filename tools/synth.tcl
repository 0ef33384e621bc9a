lassign $argv out_dir file_list num_terms sdc top capture
if {$top eq ""} { set top dpd }
if {$capture eq ""} { set capture RM_IHPSG13_1P_512x64_c2_bm_bist }
file mkdir $out_dir

# LIBRARIES
# The standard cells come first because the first library sets the units.
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_sram/lib/${capture}_slow_1p08V_125C.lib

# Wires come from the technology LEF, so the library's wire-load model is not used.
read_lef -tech $lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count 4

# REGISTERS
# Registers keep their source names and polarity, and constant or equal ones
# stay, so that the netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
set includes {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*?)\+?$} $word -> folder]} {
            lappend includes $folder
        } elseif {[string match *.sv $word] || [string match *.v $word]} {
            lappend sources $word
        }
    }
}
close $list_file
set read_options [list -top $top -parameter NUM_TERMS=$num_terms]
foreach folder $includes { lappend read_options -include $folder }
read_rtl {*}$read_options $sources
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# KEPT CELLS
# Clock gates are instantiated in the RTL. An enable that synthesis can show
# to be constant would otherwise lose its gate.
set clock_gates [get_cells -hierarchical * -filter {ref_name == sg13g2_slgcp_1}]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/dpd.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

# CELL SUMMARY
# Layout swaps every flip-flop for its scan twin, so the area that the
# floorplan needs is counted with the twins.
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 macros 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0 scan 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[regexp {^sg13g2_(dfrbpq?_\d)$} $master -> plain]} {
        dict incr counts flops
        set twin [get_lib_cells sg13g2_s$plain]
        set area [get_property $twin area]
    }
    if {![get_property $cell is_macro]} {
        dict set areas scan [expr {[dict get $areas scan] + $area}]
    }
}
set summary [open $out_dir/summary.rpt w]
puts $summary [format "num_terms            %d" $num_terms]
dict for {name value} $counts { puts $summary [format "%-20s %d" $name $value] }
puts $summary [format "cells_no_buffers     %d" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $summary [format "area_um2             %.1f" [dict get $areas cells]]
puts $summary [format "macro_area_um2       %.1f" [dict get $areas macros]]
puts $summary [format "buffer_area_um2      %.1f" [dict get $areas buffers]]
puts $summary [format "std_area_scan_um2    %.1f" [dict get $areas scan]]
puts $summary [format "worst_slack_ideal_ns %.3f" [worst_slack -max]]
close $summary
