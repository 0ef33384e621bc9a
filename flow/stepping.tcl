# QUERIES
proc instance {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![matches $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} { fail "[llength $found] instances match $pattern" }
    lindex $found 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    fail "[$inst getName] has no output net"
}

proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL"}
}

proc fanin_cone {net} {
    set cone [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $cone $net]} continue
        dict set cone $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![combinational [$driver getInst]]} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    dict keys $cone
}

# Registers and ports that a net is computed from, as sorted names.
proc sources {net} {
    global source_memo
    if {[info exists source_memo($net)]} { return $source_memo($net) }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set found [lmap bterm [$net getBTerms] { string cat port: [$bterm getName] }]
    } elseif {![combinational [$driver getInst]]} {
        set found [list [string map {\\ ""} [[$driver getInst] getName]]]
    } else {
        set found {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found {*}[sources [$iterm getNet]] }
        }
    }
    set source_memo($net) [lsort -unique $found]
}

# A spare is free while its logic inputs are held by its group's tie cell.
proc tied_spare {inst group} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        if {![string match ${group}_low_* [[$iterm getNet] getName]]} { return 0 }
    }
    return 1
}

# Unused spares of one master, nearest first to a point.
proc free_spares {group master x y} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${group}_[regsub {^sg13g2_} $master ""]_* [$inst getName]]} continue
        if {![tied_spare $inst $group]} continue
        lassign [centre $inst] ix iy
        lappend found [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {pattern} {
    set xs 0
    set ys 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![matches $pattern [$inst getName]]} continue
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} { fail "no instance matches $pattern" }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

# A load serves only the scan path when it is a scan data pin or a buffer
# whose own loads all do.
proc scan_only {iterm} {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} { return 1 }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
        return 0
    }
    set loads [lmap load [[output_net $inst] getITerms] {
        if {![$load isInputSignal]} continue
        set load
    }]
    if {![llength $loads]} { return 0 }
    foreach load $loads {
        if {![scan_only $load]} { return 0 }
    }
    return 1
}

# Sequential cells by their RTL register name.
proc index_registers {} {
    set ::registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![combinational $inst]} { dict set ::registers [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""] $inst }
    }
}

proc register_named {name} {
    if {![dict exists $::registers $name]} { fail "no register $name" }
    dict get $::registers $name
}

proc register_output {pattern} {
    [[instance $pattern] findITerm Q] getNet
}

# PUSH_STATUS
# push_status has no name in the netlist. Both queue pointers load on it, so
# it lies in the cone of every pointer bit, and it is the one gate output
# there that is computed from exactly the registers of its RTL cone: the
# command state, the head of the skid buffer and the idle queue. Buffered
# copies are the same net and are passed over. Equivalence with the patched
# RTL confirms the choice.
proc find_push_status {} {
    set status_cone {u_packet.cfg_offered u_packet.cfg_ready_seen u_packet.read_sent u_capture.read_data_valid}
    foreach bit {0 1} { lappend status_cone "u_packet.skid_count\[$bit\]" }
    foreach bit {0 1 2} {
        lappend status_cone "u_packet.state\[$bit\]" "u_packet.write_pointer\[$bit\]" "u_packet.read_pointer\[$bit\]"
    }
    foreach bit {28 29 30 31} { lappend status_cone "u_packet.skid\[0\]\[$bit\]" "u_packet.cfg_word\[$bit\]" }
    set status_cone [lsort [lmap name $status_cone { string map {\\ ""} [[register_named $name] getName] }]]

    set candidates {}
    foreach pointer {write_pointer read_pointer} {
        foreach bit {0 1 2} {
            set cone [fanin_cone [[[register_named "u_packet.$pointer\[$bit\]"] findITerm D] getNet]]
            if {![llength $candidates]} {
                set candidates $cone
            } else {
                set candidates [lmap net $candidates { if {$net ni $cone} continue; set net }]
            }
        }
    }
    set matches {}
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![combinational [$driver getInst]]} continue
        if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            || [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
        if {[sources $net] eq $status_cone} { lappend matches $net }
    }
    if {[llength $matches] != 1} {
        fail [string trim "[llength $matches] of [llength $candidates] nets in the queue pointers' cone match\
            push_status [lmap net $matches { $net getName }]"]
    }
    set push_status [lindex $matches 0]
    set driver [[$push_status getFirstOutput] getInst]
    puts "eco: push_status is [$push_status getName] at [$driver getName] ([[$driver getMaster] getName]),\
        one of [llength $candidates] nets in the queue pointers' cone"
    return $push_status
}

# EDITS
# Every net whose pins change is listed, so that its old wire is destroyed
# and the router connects it again.
set touched {}
proc touch {args} {
    foreach net $args { if {$net ni $::touched} { lappend ::touched $net } }
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { fail "net $name exists already" }
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc take {list_name} {
    upvar $list_name spares
    if {![llength $spares]} { fail "the spare group has run out of $list_name" }
    set inst [lindex $spares 0]
    set spares [lrange $spares 1 end]
    lappend ::used [$inst getName]
    $inst setDoNotTouch 0
    return $inst
}

# Spares were placed untouchable, and stay so once connected.
proc list_taken {file} {
    foreach name $::used { [[ord::get_db_block] findInst $name] setDoNotTouch 1 }
    set channel [open $file w]
    puts $channel [join [lsort -dictionary $::used] \n]
    close $channel
    puts "eco: [llength $::used] spare cells connected and listed in [file tail $file], [llength $::touched] nets touched"
}

# ROUTING
# The old wires of the touched nets are destroyed, and only those nets are
# routed again. Cells and fill stay as the base layout has them.
proc route_touched {reports} {
    global route_end_iteration
    foreach net $::touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

# CHECKS
# As in A0, an output port on the notch's edges touches the notch, which the
# router takes for an obstruction. Those markers are counted apart.
proc count_markers {reports} {
    set markers 0
    set at_notch 0
    if {[file exists $reports/eco_drc.rpt]} {
        set channel [open $reports/eco_drc.rpt]
        set sources ""
        foreach line [split [read $channel] \n] {
            regexp {srcs:(.*)} $line -> sources
            if {![string match *bbox* $line]} continue
            incr markers
            if {[regexp {net:tx_out_\S+ obstruction:\s*$} $sources]} { incr at_notch }
        }
        close $channel
    }
    puts "drc: $markers router markers, $at_notch of them where a port meets the notch"
    expr {$markers - $at_notch}
}

proc count_antennas {} {
    tee -variable antenna_report { check_antennas }
    regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
    puts "antennas: $antenna_nets nets over the ratio on the routed wires"
    return $antenna_nets
}

# Worst setup and hold through a set of nets, with the paths written out.
proc report_through {nets reports tag label} {
    foreach scene {slow fast} {
        foreach check {max min} {
            report_checks -through $nets -path_delay $check -corner $scene -group_path_count 5 \
                -format full_clock_expanded -digits 3 > $reports/${tag}_paths_${check}_$scene.rpt
            set worst inf
            foreach path [find_timing_paths -through $nets -path_delay $check -corner $scene -group_path_count 100] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            puts [format "%s: worst %s slack %.3f ns at %s" $label [expr {$check eq "max" ? "setup" : "hold"}] $worst $scene]
        }
    }
}

# The routed stepping is extracted at the sign-off corners and reported as a
# stage, and its faults are counted for the end of the script.
proc route_and_check {reports} {
    route_touched $reports
    set markers [count_markers $reports]
    set antenna_nets [count_antennas]
    extract_corners $::env(ECO_DIR)/final
    check_endpoints
    set violators [report_stage final]
    list $markers $antenna_nets $violators
}

proc stop_on_faults {markers antenna_nets violators} {
    if {$markers} { fail "$markers router markers after the stepping" }
    if {$antenna_nets} { fail "$antenna_nets nets break the antenna rule" }
    if {$violators} { fail "$violators pins over the slew, capacitance or fanout limits" }
}
