source flow/settings.tcl
source flow/common.tcl

# The stepping runs beside other work on three pinned cores.
set_thread_count $::env(ECO_THREADS)
open_stage final

# The stage procedures write where PNR_DIR points, so it is moved to the
# stepping's own folder once A0's database is read.
set ::env(PNR_DIR) $::env(ECO_DIR)
set reports $::env(ECO_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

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

# Unused spares of one master, nearest first to a point.
proc free_spares {group master x y} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${group}_[regsub {^sg13g2_} $master ""]_* [$inst getName]]} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
            if {![string match ${group}_low_* [[$iterm getNet] getName]]} { set tied 0 }
        }
        if {!$tied} continue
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

set used {}
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# INDEX ROUNDING
# index = min(255, magnitude[8:1] + magnitude[0]) as a ripple increment. The
# carry out of the top bit marks the one case that saturates, and it forces
# every bit high. Bit 7 needs no XOR, since its carry in with a set bit is
# that same case.
set magnitude {}
for {set bit 0} {$bit <= 8} {incr bit} {
    lappend magnitude [[[instance "*u_envelope.magnitude?${bit}?*_DFF*"] findITerm Q] getNet]
}
lassign [centroid $magnitude_register] x y
set xors [free_spares spare_rounding sg13g2_xor2_1 $x $y]
set ands [free_spares spare_rounding sg13g2_and2_1 $x $y]
set ors [free_spares spare_rounding sg13g2_or2_1 $x $y]

set index {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [lindex $magnitude [expr {$bit + 1}]]
    set rounded [new_net eco_b_index_$bit]
    set moved {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        attach $inst $pin $rounded
        lappend moved [$inst getName]/$pin
    }
    puts "eco: index bit $bit drives [join $moved { }]"
    touch $net
    lappend index $rounded
}

set carry [lindex $magnitude 0]
set carries [list $carry]
for {set bit 0} {$bit < 8} {incr bit} {
    set gate [take ands]
    attach $gate A [lindex $magnitude [expr {$bit + 1}]]
    attach $gate B $carry
    set carry [new_net eco_b_carry_[expr {$bit + 1}]]
    attach $gate X $carry
    lappend carries $carry
}
set full [lindex $carries 8]

for {set bit 0} {$bit < 7} {incr bit} {
    set sum [new_net eco_b_sum_$bit]
    set gate [take xors]
    attach $gate A [lindex $magnitude [expr {$bit + 1}]]
    attach $gate B [lindex $carries $bit]
    attach $gate X $sum
    set gate [take ors]
    attach $gate A $sum
    attach $gate B $full
    attach $gate X [lindex $index $bit]
}
set gate [take ors]
attach $gate A [lindex $magnitude 8]
attach $gate B [lindex $carries 7]
attach $gate X [lindex $index 7]

# SATURATION FLAG
# flag <= saturation | (flag & !push_status), and queue[1][7] takes the flag
# where it took the constant 0 of status word 0 bit 7.

# push_status has no name in the netlist. Both queue pointers load on it, so
# it lies in the cone of every pointer bit, and it is the one gate output
# there that is computed from exactly the registers of its RTL cone: the
# command state, the head of the skid buffer and the idle queue. Buffered
# copies are the same net and are passed over. Equivalence with the patched
# RTL confirms the choice.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![combinational $inst]} { dict set registers [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""] $inst }
}
proc register_named {name} {
    if {![dict exists $::registers $name]} { fail "no register $name" }
    dict get $::registers $name
}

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

lassign [centroid $saturation_logic] x y
set flops [free_spares spare_saturation sg13g2_sdfrbpq_1 $x $y]
set ors [free_spares spare_saturation sg13g2_or2_1 $x $y]
set inverters [free_spares spare_saturation sg13g2_inv_1 $x $y]
set ands [free_spares spare_saturation sg13g2_and2_1 $x $y]
set muxes [free_spares spare_saturation sg13g2_mux2_1 $x $y]

proc register_output {pattern} {
    [[instance $pattern] findITerm Q] getNet
}
set clamp_high_i [register_output *u_summer.clamp_high_i?_DFF*]
set clamp_low_i [register_output *u_summer.clamp_low_i?_DFF*]
set clamp_high_q [register_output *u_summer.clamp_high_q?_DFF*]
set clamp_low_q [register_output *u_summer.clamp_low_q?_DFF*]
set valid_15 [register_output *u_summer.valid_15?_DFF*]

# bypass_15 resets to 1, and the scan flop resets to 0, so the flop holds the
# complement and its output reads "not bypassed".
set bypass_register [instance *u_summer.bypass_15?_DFF*]
if {![string match *_DFF_PP1_ [$bypass_register getName]]} { fail "bypass_15 is no longer held inverted" }
set not_bypassed [[$bypass_register findITerm Q] getNet]

set flag_register [take flops]
set flag [[$flag_register findITerm Q] getNet]

set clamp_i [new_net eco_b_clamp_i]
set gate [take ors]
attach $gate A $clamp_high_i
attach $gate B $clamp_low_i
attach $gate X $clamp_i

set clamp_q [new_net eco_b_clamp_q]
set gate [take ors]
attach $gate A $clamp_high_q
attach $gate B $clamp_low_q
attach $gate X $clamp_q

set clamped [new_net eco_b_clamped]
set gate [take ors]
attach $gate A $clamp_i
attach $gate B $clamp_q
attach $gate X $clamped

set counted [new_net eco_b_counted]
set gate [take ands]
attach $gate A $valid_15
attach $gate B $clamped
attach $gate X $counted

set saturation [new_net eco_b_saturation]
set gate [take ands]
attach $gate A $not_bypassed
attach $gate B $counted
attach $gate X $saturation

set not_read [new_net eco_b_not_read]
set gate [take inverters]
attach $gate A $push_status
attach $gate Y $not_read

set held [new_net eco_b_flag_held]
set gate [take ands]
attach $gate A $flag
attach $gate B $not_read
attach $gate X $held

set flag_next [new_net eco_b_flag_next]
set gate [take muxes]
attach $gate S $saturation
attach $gate A0 $held
attach $gate A1 $saturation
attach $gate X $flag_next
attach $flag_register D $flag_next

set status_register [instance "*u_packet.queue?1??7?*_DFF*"]
set status_bit [new_net eco_b_status_bit_7]
set gate [take muxes]
attach $gate A0 [[$status_register findITerm D] getNet]
attach $gate A1 $flag
attach $gate S $push_status
attach $gate X $status_bit
attach $status_register D $status_bit

# Spares were placed untouchable, and stay so once connected.
foreach name $used { [$block findInst $name] setDoNotTouch 1 }
set channel [open $::env(ECO_DIR)/consumed_spares.txt w]
puts $channel [join [lsort -dictionary $used] \n]
close $channel
puts "eco: [llength $used] spare cells connected and listed in consumed_spares.txt, [llength $touched] nets touched"

# ROUTING
# The old wires of the touched nets are destroyed, and only those nets are
# routed again. Cells and fill stay as A0 has them.
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# CHECKS
# As in A0, an output port on the notch's edges touches the notch, which the
# router takes for an obstruction. Those markers are counted apart.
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
tee -variable antenna_report { check_antennas }
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
puts "antennas: $antenna_nets nets over the ratio on the routed wires"
extract_corners $::env(ECO_DIR)/final
check_endpoints
set violators [report_stage final]

# PATHS THROUGH THE CHANGE
set changed [get_nets {eco_b_index_* eco_b_flag_next eco_b_status_bit_7}]
foreach scene {slow fast} {
    foreach check {max min} {
        report_checks -through $changed -path_delay $check -corner $scene -group_path_count 5 \
            -format full_clock_expanded -digits 3 > $reports/eco_paths_${check}_$scene.rpt
        set worst inf
        foreach path [find_timing_paths -through $changed -path_delay $check -corner $scene -group_path_count 100] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts [format "changed: worst %s slack %.3f ns at %s" [expr {$check eq "max" ? "setup" : "hold"}] $worst $scene]
    }
}
save_stage final
if {$markers > $at_notch} { fail "[expr {$markers - $at_notch}] router markers after the stepping" }
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rule" }
if {$violators} { fail "$violators pins over the slew, capacitance or fanout limits" }
