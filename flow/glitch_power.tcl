source flow/settings.tcl

# ROUTED DATABASE AT THE TYPICAL CORNER
# The SRAM views are the ones sign-off priced the level with.
foreach library $::env(LIBERTY) { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)

# PORT LOADS AND DRIVERS
# Sign-off's power session defines no clock: every pin, clock pins included,
# takes the activity given below, and every slew is computed from the drivers.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(PORTS)

# ACTIVITY
# Either sign-off's own per-pin activity, or a SAIF of the simulated netlist.
# Sign-off's file is read for its table alone, density in transitions per
# second and duty by pin name, and set here per pin and per input port.
if {$::env(ACTIVITY) ne ""} {
    namespace eval ::so {}
    set channel [open $::env(ACTIVITY)]
    set text [read $channel]
    close $channel
    set table_end [string first "\nforeach " $text]
    if {$table_end < 0} { error "no end of the activity table in $::env(ACTIVITY)" }
    eval [string range $text 0 $table_end]
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    foreach port [all_inputs] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
} else {
    read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
}

# POWER
report_power -digits 6 > $::env(OUT).report.txt

# PER INSTANCE AND ANNOTATION
set table [open $::env(OUT).instances.tsv w]
set left [open $::env(OUT).unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user saif}} {
            incr unannotated
            puts $left [get_full_name $pin]
        }
    }
}
close $table
close $left
puts "PINS $pins UNANNOTATED $unannotated"
