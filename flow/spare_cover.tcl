# SPARE COVER
# The clock trees and the repairs after placement add cells where no spare
# group is in reach, such as trunk buffers in the channels or port buffers at
# the east edge. Each cluster of them gets a small group of its own. Its flop
# takes a clock leaf with room to spare, the enable and reset of the nearest
# register on the core reset, and a place on that register's chain ahead of it.
set block [ord::get_db_block]
set db [ord::get_db]
set reach [dbu [expr {$spare_reach - $spare_slack}]]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GROUPS IN PLACE
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend groups $index {*}[centre $inst] }
}
set centres [lmap {index points} $groups {
    set xs 0
    set ys 0
    foreach {x y} $points { incr xs $x; incr ys $y }
    list [expr {$xs * 2 / [llength $points]}] [expr {$ys * 2 / [llength $points]}]
}]
set next_index [expr {[tcl::mathfunc::max {*}[dict keys $groups]] + 1}]

proc uncovered {cells centres reach} {
    set open {}
    foreach {x y} $cells {
        set covered 0
        foreach point $centres {
            lassign $point gx gy
            if {abs($gx - $x) <= $reach && abs($gy - $y) <= $reach && hypot($gx - $x, $gy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend open $x $y }
    }
    return $open
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lappend cells {*}[centre $inst]
}
set open [uncovered $cells $centres $reach]

# CHAINS AND LEAVES
# The chains as placement stitched them, by plain instance name.
set chain_file [open $::env(PNR_DIR)/scan_chains.txt]
set chains {}
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+} $line -> index clock scan_in scan_out]} {
        dict set chains $index [dict create clock $clock in $scan_in out $scan_out flops {}]
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
        dict with chains $index { lappend flops [string trim $line] }
    }
}
close $chain_file
set chain_of {}
dict for {index chain} $chains {
    foreach name [dict get $chain flops] { dict set chain_of $name $index }
}

# Registers on the core reset that a spare flop can copy, and the clock
# leaves of clk that reach no clock gate.
set clock_port [$block findBTerm clk]
set roots {}
set registers {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {[$flop findITerm SCE] eq "NULL" || [[$flop findITerm RESET_B] getNet] eq "NULL"} continue
    if {[string match spare_* [$flop getName]]} continue
    set root [source_of [[$flop findITerm RESET_B] getNet]]
    dict incr roots $root
    lappend registers [list {*}[centre $flop] $flop $root]
}
proc loads {net} { expr {[llength [$net getITerms]] - 1} }
set core_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    if {[loads $net] >= $fanout_limit || [source_of $net] ne $clock_port} continue
    set sinks 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} { set sinks 0 }
    }
    if {$sinks} { lappend leaves [list {*}[centre [[$net getFirstOutput] getInst]] $net] }
}

proc nearest {items x y} {
    set best {}
    set best_gap inf
    foreach item $items {
        set gap [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$gap < $best_gap} { set best_gap $gap; set best $item }
    }
    return $best
}

# A grade may pick, among the leaves within reach of a new group, the one
# whose arrival lies nearest the mean of all leaves, so that a flop added
# after the tree stays inside the registers' spread. Otherwise, and where no
# leaf is in reach, the nearest leaf takes the flop.
if {[info exists spare_leaf_by_arrival]} {
    set leaf_arrivals {}
    foreach leaf $leaves {
        set driver [[lindex $leaf 2] getFirstOutput]
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e9} { dict set leaf_arrivals [lindex $leaf 2] $arrival }
    }
    set leaf_mean [expr {[tcl::mathop::+ {*}[dict values $leaf_arrivals]] / [dict size $leaf_arrivals]}]
}
proc spare_leaf {leaves x y} {
    global spare_leaf_by_arrival leaf_arrivals leaf_mean spare_reach
    if {![info exists spare_leaf_by_arrival]} { return [nearest $leaves $x $y] }
    set best {}
    set best_gap inf
    foreach leaf $leaves {
        if {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y) > [dbu $spare_reach]} continue
        if {![dict exists $leaf_arrivals [lindex $leaf 2]]} continue
        set gap [expr {abs([dict get $leaf_arrivals [lindex $leaf 2]] - $leaf_mean)}]
        if {$gap < $best_gap} { set best_gap $gap; set best $leaf }
    }
    if {$best eq ""} { return [nearest $leaves $x $y] }
    return $best
}

# NEW GROUPS
lassign [split $spare_tie /] tie_master tie_pin
set added {}
set first_index $next_index
while {[llength $open]} {
    lassign $open x y
    set index $next_index
    incr next_index
    set name spare_$index
    set inputs {}
    set slot 0
    foreach {master count} $spare_small {
        set type [$db findMaster $master]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $type ${name}_[regsub {^sg13g2_} $master ""]_$i]
            $inst setLocation [expr {$x + ($slot % 8) * [dbu 4.0]}] [expr {$y + ($slot / 8) * [dbu 3.78]}]
            $inst setPlacementStatus PLACED
            join_spare_region $inst
            lappend added [$inst getName]
            incr slot
            if {[$type findMTerm SCD] eq "NULL"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend inputs $iterm }
                }
                continue
            }
            set leaf [spare_leaf $leaves $x $y]
            if {$leaf eq ""} { fail "no clock leaf of clk has room for $name" }
            set leaves [lsearch -all -inline -not -exact $leaves $leaf]
            [$inst findITerm CLK] connect [lindex $leaf 2]
            # a register whose reset and enable nets can take one more load
            set register [lindex [nearest [lmap item $registers {
                set flop [lindex $item 2]
                if {[lindex $item 3] ne $core_root || [loads [[$flop findITerm RESET_B] getNet]] >= $fanout_limit
                    || [loads [[$flop findITerm SCE] getNet]] >= $fanout_limit} continue
                set item
            }] $x $y] 2]
            if {$register eq ""} { fail "no register on the core reset has room for $name" }
            [$inst findITerm RESET_B] connect [[$register findITerm RESET_B] getNet]
            [$inst findITerm SCE] connect [[$register findITerm SCE] getNet]

            # on the register's chain, just ahead of it
            set plain [string map {\\ ""} [$register getName]]
            if {![dict exists $chain_of $plain]} { fail "[$register getName] is on no scan chain" }
            set chain [dict get $chain_of $plain]
            [$inst findITerm SCD] connect [[$register findITerm SCD] getNet]
            set link [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm Q] connect $link
            [$register findITerm SCD] connect $link
            set flops [dict get $chains $chain flops]
            dict set chains $chain flops [linsert $flops [lsearch -exact $flops $plain] [$inst getName]]
            dict set chain_of [$inst getName] $chain
            lappend inputs [$inst findITerm D]
        }
    }
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie_0]
    $tie setLocation $x [expr {$y - [dbu 3.78]}]
    $tie setPlacementStatus PLACED
    join_spare_region $tie
    lappend added [$tie getName]
    set low [odb::dbNet_create $block ${name}_low_0]
    [$tie findITerm $tie_pin] connect $low
    foreach iterm $inputs { $iterm connect $low }
    lappend centres [list $x $y]
    set open [uncovered $open [lrange $centres end end] $reach]
}
if {[llength $added]} { set_dont_touch [get_cells $added] }

set chain_file [open $::env(PNR_DIR)/spare_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
dict for {index chain} $chains {
    dict with chain {
        puts $chain_file "chain $index $clock $in $out [llength $flops]"
        foreach flop $flops { puts $chain_file $flop }
    }
}
close $chain_file
puts "spares: [expr {$next_index - $first_index}] small groups added where the tree and the repairs left cells out of reach"
