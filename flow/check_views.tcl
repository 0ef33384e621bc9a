source flow/settings.tcl
set check $::env(VIEW_CHECK)
if {$check ni {liberty lef sdc}} { error "VIEW_CHECK is liberty, lef or sdc, not $check" }
set cell $::env(CELL)

set faults {}
set passed 0
proc judge {name ok detail} {
    global faults passed
    if {$ok} {
        incr passed
        puts "pass  $name: $detail"
    } else {
        lappend faults $name
        puts "FAIL  $name: $detail"
    }
}

# PORTS OF THE NETLIST
set channel [open $::env(NETLIST)]
set declarations {}
set expected {}
set buses {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb name]} continue
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
        dict set expected $name $direction
        continue
    }
    dict set buses $name 1
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set expected "$name\[$bit\]" $direction
    }
}
close $channel
judge netlist [expr {[dict size $expected] > 0}] "[dict size $expected] port bits in $::env(NETLIST)"

proc compare_ports {view found} {
    global expected buses
    set missing {}
    set turned {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name [dict get $found $name]"
        }
    }
    set extra {}
    dict for {name direction} $found {
        if {![dict exists $expected $name] && ![dict exists $buses $name]} { lappend extra $name }
    }
    set detail "[dict size $found] pins"
    foreach {label names} [list missing $missing "wrong direction" $turned extra $extra] {
        if {[llength $names]} { append detail ", $label [llength $names] ([lrange $names 0 4])" }
    }
    judge "$view ports" [expr {![llength $missing] && ![llength $turned] && ![llength $extra]}] $detail
}

# LIBERTY
# Every model of a mode is read in its own corner, and the block is timed as a
# cell of a wrapper, with the clock propagated through the model's own tree.
if {$check eq "liberty"} {
    set mode $::env(MODE)
    set corners {}
    foreach file $::env(LIBERTY) {
        if {![regexp "${cell}_${mode}_(\\w+)\\.lib\$" $file -> corner]} { error "$file is not named ${cell}_${mode}_CORNER.lib" }
        lappend corners $corner
    }
    define_corners {*}$corners
    foreach corner $corners file $::env(LIBERTY) {
        read_liberty -corner $corner $file
        set found {}
        foreach pin [get_lib_pins ${cell}_${mode}_$corner/$cell/*] {
            dict set found [get_name $pin] [get_property $pin direction]
        }
        compare_ports "$mode $corner" $found
    }

    # ARCS
    # Every input must have a setup arc, or a tree if it is a clock, and every
    # output an arc from its clock. A port that the mode holds by case
    # analysis must have none.
    set held {}
    set channel [open $::env(SDC)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
            foreach name $names { dict set held $name $value }
        }
    }
    close $channel
    foreach corner $corners file $::env(LIBERTY) {
        set arcs {}
        set pin ""
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                dict set arcs $pin {}
            } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
                dict lappend arcs $pin $type
            }
        }
        close $channel
        set missing {}
        set unexpected {}
        dict for {name direction} $expected {
            set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            if {[dict exists $held $name]} {
                if {[llength $types]} { lappend unexpected $name }
            } elseif {$direction eq "output"} {
                if {"rising_edge" ni $types && "falling_edge" ni $types} { lappend missing $name }
            } elseif {"min_clock_tree_path" ni $types && "setup_rising" ni $types && "setup_falling" ni $types} {
                lappend missing $name
            }
        }
        set detail "[expr {[dict size $expected] - [dict size $held]}] port bits need an arc"
        if {[llength $missing]} { append detail ", [llength $missing] without ([lrange $missing 0 4])" }
        if {[llength $unexpected]} { append detail ", held but with arcs ([lrange $unexpected 0 4])" }
        judge "$mode $corner arcs" [expr {![llength $missing] && ![llength $unexpected]}] $detail
    }
    dict for {name value} $held { puts "note  $name: no arc, held at $value by case analysis in $mode" }

    set wrapper $::env(WORK)/views_top.v
    file mkdir [file dirname $wrapper]
    set channel [open $wrapper w]
    puts $channel "module views_top ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        puts $channel [expr {$msb eq "" ? " $direction $name;" : " $direction \[$msb:$lsb\] $name;"}]
    }
    set connections [lmap declaration $declarations {
        set name [lindex $declaration 3]
        format ".%s(%s)" $name $name
    }]
    puts $channel " $cell u_$cell ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design views_top

    create_clock -name clk -period 8.695 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load 0.010 [get_ports tx_out_valid]
    set_output_delay 0.0 -clock clk [get_ports tx_out_valid]
    set delays {}
    foreach corner $corners {
        set ends [find_timing_paths -to [get_ports tx_out_valid] -corner $corner -path_delay max]
        if {[llength $ends]} { dict set delays $corner [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] }
    }
    set slow [lsearch -inline $corners slow*]
    set fast [lsearch -inline $corners fast*]
    set text [join [lmap {corner delay} $delays {format "%s %.3f ns" $corner $delay}] ", "]
    judge "$mode clock to tx_out_valid" [expr {[dict exists $delays $slow] && [dict exists $delays $fast]
        && [dict get $delays $fast] < [dict get $delays $slow]}] "fast below slow: $text"
}

# STAND-ALONE CONSTRAINTS
# The hand-off SDC is read with nothing but the hand-off netlist and SPEF, and
# every port must keep the slack that the project's constraints gave it.
if {$check eq "sdc"} {
    set sdc $::env(SDC)
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set outside [lmap line $lines {
        if {![regexp {^\s*source\b|at_mean_arrival|mean_clock_arrival|info script|/opt/} $line]} continue
        string trim $line
    }]
    set detail "nothing from outside the hand-off"
    if {[llength $outside]} { set detail "[llength $outside] lines reach outside ([lrange $outside 0 2])" }
    judge "sdc stand-alone" [expr {![llength $outside]}] $detail
    judge "sdc header" [regexp {^# Generated by make views from .*, do not edit$} [lindex $lines 0]] [lindex $lines 0]

    set view_corner $::env(CORNER)
    set srams [expr {$view_corner eq $fast_corner ? $sram_fast_corner : $view_corner}]
    read_liberty $platform/lib/sg13g2_stdcell_$view_corner.lib
    read_liberty $sram_views/lib/${table_master}_$srams.lib
    read_liberty $sram_views/lib/${capture_master}_$srams.lib
    read_verilog $::env(NETLIST)
    link_design $cell
    with_output_to_variable messages [list read_sdc $sdc]
    set warnings [lmap line [split $messages \n] { if {![regexp -nocase {warning|error} $line]} continue; set line }]
    judge "sdc read" [expr {![llength $warnings]}] "[llength $warnings] warnings [lrange $warnings 0 2]"
    with_output_to_variable messages [list read_spef $::env(SPEF)]
    set warnings [lmap line [split $messages \n] { if {![regexp -nocase {warning|error} $line]} continue; set line }]
    judge "spef read" [expr {![llength $warnings]}] "[llength $warnings] warnings [lrange $warnings 0 2]"

    set reference {}
    set channel [open $::env(PORTS)]
    while {[gets $channel line] >= 0} { dict set reference [lindex $line 0] [lrange $line 1 2] }
    close $channel
    set worst 0.0
    set worst_port ""
    set unmatched {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $reference $name]} {
            lappend unmatched $name
            continue
        }
        foreach side {slack_max slack_min} was [dict get $reference $name] {
            set now [get_property $port $side]
            if {$now eq $was} continue
            if {![string is double -strict $now] || ![string is double -strict $was]} {
                lappend unmatched "$name $side"
                continue
            }
            if {abs($now - $was) > $worst} {
                set worst [expr {abs($now - $was)}]
                set worst_port "$name $side $was to $now"
            }
        }
    }
    set tolerance $::env(TOLERANCE)
    set detail [format "largest change %.4f ns (%s), allowed %s" $worst $worst_port $tolerance]
    if {[llength $unmatched]} { append detail ", [llength $unmatched] unmatched ([lrange $unmatched 0 4])" }
    judge "sdc port slacks" [expr {$worst <= $tolerance && ![llength $unmatched]}] $detail
}

# LEF
if {$check eq "lef"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $::env(LEF)
    set master [[ord::get_db] findMaster $cell]
    judge "lef macro" [expr {$master ne "NULL"}] "$cell in $::env(LEF)"
    if {$master eq "NULL"} {
        puts "$passed passed, [llength $faults] failed"
        exit 1
    }

    set found {}
    set off_layer {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name "[$mterm getSigType] [dict keys $layers]"
            continue
        }
        dict set found $name [string tolower [$mterm getIoType]]
        foreach layer [dict keys $layers] {
            if {$layer ni $pin_layers} { lappend off_layer "$name $layer" }
        }
    }
    compare_ports lef $found
    set detail "signal pins on $pin_layers"
    if {[llength $off_layer]} { append detail ", [llength $off_layer] elsewhere ([lrange $off_layer 0 4])" }
    judge "lef pin layers" [expr {![llength $off_layer]}] $detail
    judge "lef supplies" [expr {[dict exists $supplies VDD] && [dict get $supplies VDD] eq "POWER TopMetal1"
        && [dict exists $supplies VSS] && [dict get $supplies VSS] eq "GROUND TopMetal1"}] "$supplies"

    set blocked {}
    foreach box [$master getObstructions] { dict incr blocked [[$box getTechLayer] getName] }
    set above [lmap layer [dict keys $blocked] { if {$layer in {OVERLAP TopMetal1} || [string match Metal* $layer] || [string match Via* $layer]} continue; set layer }]
    set detail "on [dict keys $blocked]"
    if {[llength $above]} { append detail ", above TopMetal1 on $above" }
    judge "lef obstructions" [expr {[dict exists $blocked OVERLAP] && [dict exists $blocked $max_signal_layer] && ![llength $above]}] $detail
}

puts "$passed passed, [llength $faults] failed"
exit [expr {[llength $faults] ? 1 : 0}]
