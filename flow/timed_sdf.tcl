source flow/settings.tcl

# ROUTED DATABASE AT ONE CORNER
# The libraries are the ones sign-off times this corner with, SRAM views
# included, and the parasitics are the ones it extracted.
foreach library $::env(LIBERTY) { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# RESET TO OUTPUTS
# The latest fall of each reset-cleared output after rst_n falls, with the
# derates of static timing, through the clear arcs of the registers, which
# timing leaves out by default.
set sta_preset_clear_arcs_enabled 1
set reset_times {}
foreach port [expr {$::env(RESET_PATHS) ? {tx_out_valid cfg_ready rsp_valid} : {}}] {
    set path [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max -unconstrained -group_path_count 1]
    if {[llength $path] != 1} { error "no timing path from rst_n to $port" }
    lappend reset_times [format "reset_to_%s %.4f" $port [get_property $path arrival]]
}

# WITHOUT DERATES
# The derates belong to static timing. The delays written here and the clock
# arrivals measured beside them are the extracted ones.
unset_timing_derate

# DELAYS
# Reset and set arcs are left out of timing by default, so they are computed
# for the file.
if {$::env(SDF) ne ""} {
    write_sdf -divider . -include_typ -compute_unused_arcs $::env(SDF)
}

# CLOCK ARRIVALS
set channel [open $::env(ARRIVALS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel [format "%s %.4f" $name [mean_clock_arrival $name]]
}
foreach line $reset_times { puts $channel $line }
close $channel
puts "arrivals written to $::env(ARRIVALS)"
