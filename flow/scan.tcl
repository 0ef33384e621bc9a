# SCAN CHAINS
# Flops are stitched by location: each clock's flops are walked in east-west
# bands that turn at the ends, and the walk is cut into chains of equal length.
# No chain mixes clocks, and none ends on the first stage of a synchronizer,
# whose output would then reach a port.
set block [ord::get_db_block]
set band [dbu $scan_band]

proc scan_output {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan] }
    $q getNet
}

proc walk_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set lane [expr {$y / $band}]
        lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# FLOPS BY CLOCK
set domains {}
set seen {}
foreach {clock count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {[dict exists $seen [$inst getName]]} {
            fail "[$inst getName] is clocked by $clock and by [dict get $seen [$inst getName]]"
        }
        dict set seen [$inst getName] $clock
        lappend flops $inst
    }
    dict set domains $clock $flops
}
set unclocked [lmap inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [dict exists $seen [$inst getName]]} continue
    $inst getName
}]
if {[llength $unclocked]} { fail "scan flops on no chain clock: [lrange $unclocked 0 9]" }

# FIRST STAGES OF SYNCHRONIZERS
# A flop whose data comes, through any gates, from a flop on the other clock
# takes in a crossing. The cones are walked from the feedback side both ways,
# since that side is small.
proc flops_in_cone {flop way} {
    set found {}
    set seen {}
    set pending [list $flop]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            if {$way eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {$inst eq $flop && $way eq "back" && [[$iterm getMTerm] getName] ne "D"} continue
            set net [$iterm getNet]
            set next [expr {$way eq "back" ? [list [$net getFirstOutput]] : [$net getITerms]}]
            foreach term $next {
                if {$term eq "NULL" || ($way eq "forward" && ![$term isInputSignal])} continue
                set other [$term getInst]
                if {[dict exists $seen $other]} continue
                dict set seen $other 1
                if {[[$other getMaster] findMTerm CLK] ne "NULL"} {
                    if {$way eq "back" || [[$term getMTerm] getName] eq "D"} { lappend found $other }
                } elseif {![[$other getMaster] isBlock]} {
                    lappend pending $other
                }
            }
        }
    }
    return $found
}

set first_stages {}
set small_clock [lindex $scan_chains end-1]
foreach flop [dict get $domains $small_clock] {
    foreach source [flops_in_cone $flop back] {
        if {[dict exists $seen [$source getName]] && [dict get $seen [$source getName]] ne $small_clock} {
            dict set first_stages [$flop getName] 1
        }
    }
    foreach sink [flops_in_cone $flop forward] {
        if {[dict exists $seen [$sink getName]] && [dict get $seen [$sink getName]] ne $small_clock} {
            dict set first_stages [$sink getName] 1
        }
    }
}

# PORT BUFFERS
# A scan input that the netlist left unread got no port buffer at placement,
# so it gets one here, at its pin, before the chain is tied to it.
proc buffered_input {bterm name} {
    global port_buffer
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set inner [inner_net $bterm]
    if {$inner ne $net} { return $inner }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$net getITerms] { $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    return $inner
}

# STITCHING
set chains {}
set chain 0
foreach {clock count} $scan_chains {
    set walk [walk_order [dict get $domains $clock] $band]
    set total [llength $walk]
    for {set part 0} {$part < $count} {incr part} {
        set flops [lrange $walk [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        if {[llength $flops] < 2} { fail "chain $chain on $clock has [llength $flops] flops" }

        # end on a flop that is no first stage
        set last [expr {[llength $flops] - 1}]
        while {$last >= 0 && [dict exists $first_stages [[lindex $flops $last] getName]]} { incr last -1 }
        if {$last < 0} { fail "chain $chain holds only first stages of synchronizers" }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

        set scan_in [$block findBTerm $scan_in_port\[$chain\]]
        set scan_out [$block findBTerm $scan_out_port\[$chain\]]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $chain has no scan port" }
        set previous [buffered_input $scan_in ${scan_in_port}_$chain]
        foreach flop $flops {
            [$flop findITerm SCD] connect $previous
            set previous [scan_output $flop]
        }

        # What the tie drove in the netlist, the port or its buffer, takes the
        # last flop instead.
        set old_net [inner_net $scan_out]
        if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] > 2} {
            fail "[$scan_out getName] shares its net with other loads"
        }
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                odb::dbInst_destroy $tie
            } else {
                $iterm connect $previous
            }
        }
        foreach bterm [$old_net getBTerms] { $bterm connect $previous }
        odb::dbNet_destroy $old_net

        dict set chains $chain [dict create clock $clock in [$scan_in getName] out [$scan_out getName] flops $flops]
        incr chain
    }
}
puts "scan: [dict size $first_stages] first stages of synchronizers kept off the chain ends"
puts "first stages: [lsort -dictionary [lmap name [dict keys $first_stages] { string map {\\ ""} $name }]]"

# A flop that comes later, such as a spare, joins the chain of the nearest
# flop on its clock, just ahead of it, so that no chain end changes.
proc join_chain {flop clock} {
    global chains
    lassign [$flop getLocation] x y
    set best {}
    set best_gap inf
    dict for {index chain} $chains {
        if {[dict get $chain clock] ne $clock} continue
        set position 0
        foreach other [dict get $chain flops] {
            lassign [$other getLocation] ox oy
            set gap [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$gap < $best_gap} { set best_gap $gap; set best [list $index $position $other] }
            incr position
        }
    }
    lassign $best index position next
    [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
    [$next findITerm SCD] connect [scan_output $flop]
    dict set chains $index flops [linsert [dict get $chains $index flops] $position $flop]
}

proc write_chains {path} {
    global chains
    set order [open $path w]
    puts $order "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
    dict for {index chain} $chains {
        dict with chain {
            puts $order "chain $index $clock $in $out [llength $flops]"
            foreach flop $flops { puts $order [string map {\\ ""} [$flop getName]] }
            puts "scan: chain $index on $clock, [llength $flops] flops"
        }
    }
    close $order
}
