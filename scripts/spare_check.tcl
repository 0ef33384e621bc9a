source flow/settings.tcl
set def $::env(DEF)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$table_master.lef
read_lef $sram_views/lef/$capture_master.lef
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]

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

proc um {value} { expr {$value / double($::units)} }
proc plain {name} { string map {\\ ""} $name }
proc area {inst} { expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]} }
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centroid {insts} {
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [expr {max(1, [llength $insts])}]
    list [expr {$xs / $count}] [expr {$ys / $count}]
}
proc through_buffers {net} {
    for {set depth 0} {$depth < 400} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : ""}]
        }
        set source [$driver getInst]
        set master [$source getMaster]
        set inputs [lmap term [$source getITerms] { if {![$term isInputSignal]} continue; set term }]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && [$master findMTerm CLK] eq "NULL"} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return $source
        }
    }
    return ""
}

# Signal inputs of a spare that no tie cell holds, by pin. A flop keeps its
# clock, reset and scan pins.
proc loose_inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set source [through_buffers [$iterm getNet]]
        if {$source ne "" && ![string match port:* $source] && ([[$source getMaster] findMTerm L_LO] ne "NULL"
            || [[$source getMaster] findMTerm L_HI] ne "NULL")} continue
        [$iterm getMTerm] getName
    }
}

# GROUPS
# The flow names each spare cell after its group: spare_<n>_<cell>_<i> for the
# small groups, spare_rounding_* and spare_saturation_* for the large ones.
set groups {}
set cell_area 0.0
set spare_area 0.0
set logic {}
# Filler cells hold no logic and are passed over.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[regexp {^spare_([a-z]+|\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
        set spare_area [expr {$spare_area + [area $inst]}]
    } else {
        lappend logic $inst
        set cell_area [expr {$cell_area + [area $inst]}]
    }
}
lassign $spare_share least most
set share [expr {$spare_area / max($cell_area, 1.0)}]
judge area_share [expr {$share >= $least && $share <= $most}] \
    [format "%.0f um2 of spares, %.2f%% of %.0f um2 of cells, planned %.1f%% to %.1f%%" $spare_area [expr {100.0 * $share}] \
        $cell_area [expr {100.0 * $least}] [expr {100.0 * $most}]]

# SPARES TAKEN BY A STEPPING
# A stepping lists the spares that it connected, one name a line. Those are
# left out of the small groups, the reach and the connections, and every
# other spare is held to the rules of A0. Without a list every spare is free.
set taken [dict create]
if {[info exists ::env(CONSUMED)] && $::env(CONSUMED) ne ""} {
    if {![file readable $::env(CONSUMED)]} {
        puts "FAIL  taken: no list of taken spares at $::env(CONSUMED)"
        exit 1
    }
    set channel [open $::env(CONSUMED)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { dict incr taken [string trim $line] }
    }
    close $channel
}
set free [dict map {group insts} $groups {
    lmap inst $insts { if {[dict exists $taken [plain [$inst getName]]]} continue; set inst }
}]

proc mix_of {insts} {
    set mix {}
    foreach inst $insts { dict incr mix [[$inst getMaster] getName] }
    return $mix
}
proc count_of {mix cells} {
    set total 0
    foreach cell $cells { if {[dict exists $mix $cell]} { incr total [dict get $mix $cell] } }
    return $total
}

# SMALL GROUPS
# Each group holds the planned cells as placed. A group that a stepping took
# cells from keeps the rest, and its middle stays where it was placed.
set placed_small [dict filter $groups key {[0-9]*}]
set small [dict filter $free key {[0-9]*}]
set wrong {}
set partial {}
dict for {group insts} $placed_small {
    set mix [mix_of $insts]
    foreach {cell count} $spare_small {
        if {[count_of $mix $cell] != $count} { lappend wrong "group $group has [count_of $mix $cell] $cell" }
    }
    set left [llength [dict get $small $group]]
    if {$left < [llength $insts]} { lappend partial "$group:$left" }
}
set planned [join [lmap {cell count} $spare_small {string cat "$count " [regsub {^sg13g2_} $cell ""]}] {, }]
judge small_groups [expr {[dict size $placed_small] > 0 && ![llength $wrong]}] \
    "[dict size $placed_small] groups of $planned, [llength $wrong] faults [lrange $wrong 0 4]"
if {[llength $partial]} {
    puts "note  [llength $partial] small groups were taken from, with the cells they keep: [join $partial { }]"
}

# REACH
# Every cell lies within the reach of a small group that keeps a free cell,
# measured from the middle of the group as placed.
set centres [lmap {group insts} $placed_small {
    if {![llength [dict get $small $group]]} continue
    centroid $insts
}]
set worst 0.0
set worst_cell ""
foreach inst $logic {
    lassign [centre $inst] x y
    set gap inf
    foreach point $centres {
        lassign $point gx gy
        if {abs($gx - $x) > $gap || abs($gy - $y) > $gap} continue
        set gap [expr {min($gap, hypot($gx - $x, $gy - $y))}]
    }
    if {$gap > $worst} {
        set worst $gap
        set worst_cell [plain [$inst getName]]
    }
}
judge reach [expr {[llength $centres] && $worst <= $spare_reach}] \
    [format "farthest cell %.1f um from a group (%s), limit %.0f um" $worst $worst_cell $spare_reach]

# ROUNDING AND SATURATION GROUPS
proc registers_of {patterns} {
    lmap inst [[ord::get_db_block] getInsts] {
        set name [plain [$inst getName]]
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit} continue
        set inst
    }
}
set rounding [expr {[dict exists $groups rounding] ? [dict get $groups rounding] : {}}]
set mix [mix_of $rounding]
set magnitude [registers_of $magnitude_register]
lassign [centroid $rounding] rx ry
lassign [centroid $magnitude] mx my
set gap [expr {hypot($rx - $mx, $ry - $my)}]
set counts [list [count_of $mix sg13g2_xor2_1] [count_of $mix {sg13g2_and2_1 sg13g2_nand2_1}] \
    [count_of $mix {sg13g2_or2_1 sg13g2_nor2_1}] [count_of $mix {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]]
lassign $counts xor and or delay
judge rounding_group [expr {[llength $magnitude] && $xor >= 10 && $and >= 10 && $or >= 10 && $delay >= 2
    && $gap <= $rounding_reach}] \
    [format "%d XOR2, %d AND2 or NAND2, %d OR2 or NOR2, %d delay cells, %.0f um from the magnitude register, limit %.0f um" \
        $xor $and $or $delay $gap $rounding_reach]

set saturation [expr {[dict exists $groups saturation] ? [dict get $groups saturation] : {}}]
set mix [mix_of $saturation]
set summer [registers_of $saturation_logic]
set status [registers_of $status_register]
lassign [centroid $saturation] sx sy
lassign [centroid $summer] ux uy
lassign [centroid $status] qx qy
set gap [expr {hypot($sx - $ux, $sy - $uy)}]
set flops [count_of $mix {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]
set muxes [count_of $mix {sg13g2_mux2_1 sg13g2_mux2_2}]
set ands [count_of $mix {sg13g2_and2_1 sg13g2_and2_2}]
set ors [count_of $mix {sg13g2_or2_1 sg13g2_or2_2}]
judge saturation_group [expr {[llength $summer] && $flops >= 2 && $muxes >= 1 && $ands >= 1 && $ors >= 1
    && $gap <= $saturation_reach}] \
    [format "%d scan flops, %d MUX2, %d AND2, %d OR2, %.0f um from the saturation registers (limit %.0f um)" \
        $flops $muxes $ands $ors $gap $saturation_reach]
puts [format "note  the saturation group lies %.0f um from the status register" [expr {hypot($sx - $qx, $sy - $qy)}]]
if {[dict size $taken]} {
    set placed [concat $rounding $saturation]
    set used [lmap inst $placed { if {![dict exists $taken [plain [$inst getName]]]} continue; set inst }]
    puts "note  both groups are counted as placed, and [llength $used] of their [llength $placed] cells are taken"
}

# CONNECTIONS
# Spare flops clock on clk, reset with the core and sit on a chain; the inputs
# of spare gates are tied.
set resets {}
foreach inst $logic {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[through_buffers [[$inst findITerm CLK] getNet]] ne "port:clk"} continue
    set source [through_buffers [[$inst findITerm RESET_B] getNet]]
    if {$source ne "" && ![string match port:* $source]} { dict incr resets [$source getName] }
}
set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $resets] 0]
set loose {}
set spare_flops 0
dict for {group insts} $free {
    foreach inst $insts {
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        if {[$master findMTerm SCD] ne "NULL"} {
            incr spare_flops
            set reset [through_buffers [[$inst findITerm RESET_B] getNet]]
            if {[through_buffers [[$inst findITerm CLK] getNet]] ne "port:clk"} { lappend loose "$name clock" }
            if {$reset eq "" || [string match port:* $reset] || [$reset getName] ne $core_reset} { lappend loose "$name reset" }
            if {[through_buffers [[$inst findITerm SCE] getNet]] ne "port:$scan_enable_port"} { lappend loose "$name enable" }
            if {[through_buffers [[$inst findITerm SCD] getNet]] eq ""} { lappend loose "$name off the chains" }
            continue
        }
        foreach pin [loose_inputs $inst] { lappend loose "$name/$pin not tied" }
    }
}
judge connections [expr {$spare_flops > 0 && ![llength $loose]}] \
    "$spare_flops spare flops on clk and [plain $core_reset], [llength $loose] faults [lrange $loose 0 4]"

# A listed spare must exist and must be connected, so that the list and the
# layout agree both ways. A spare gate whose inputs stay tied drives a
# constant, which is taken only for the loads that TIED_LOADS names (a
# regular expression of instance/pin), reached directly or through buffers
# that feed nothing else.
set tied_loads [expr {[info exists ::env(TIED_LOADS)] ? $::env(TIED_LOADS) : ""}]
proc constant_only {net} {
    global tied_loads
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $loads]} { return 0 }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp $tied_loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
        set output [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; $term getNet }]
        if {[llength $output] != 1 || ![constant_only [lindex $output 0]]} { return 0 }
    }
    return 1
}
set constants 0
if {[dict size $taken]} {
    set wrong {}
    dict for {name count} $taken {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_([a-z]+|\d+)_} $name]} {
            lappend wrong "$name is no spare"
        } elseif {![llength [loose_inputs $inst]]} {
            set output [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; $term getNet }]
            if {$tied_loads eq "" || [llength $output] != 1 || [lindex $output 0] eq "NULL"
                || ![constant_only [lindex $output 0]]} {
                lappend wrong "$name still tied"
            } else {
                incr constants
            }
        }
        if {$count > 1} { lappend wrong "$name listed $count times" }
    }
    judge taken [expr {![llength $wrong]}] \
        "[dict size $taken] spares taken by the stepping, $constants of them tied constants, [llength $wrong] faults [lrange $wrong 0 4]"
}

# WHAT IS LEFT
# The stepping's own list names what it took. What every kind of group keeps
# is counted for the next stepping.
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne ""} {
    if {![file readable $::env(STEPPING)]} {
        judge stepping 0 "no list of the stepping's spares at $::env(STEPPING)"
    } else {
        set channel [open $::env(STEPPING)]
        set names [lmap line [split [read $channel] \n] { if {[string trim $line] eq ""} continue; string trim $line }]
        close $channel
        set insts [lmap name $names { $block findInst $name }]
        set unlisted [lmap name $names { if {[dict exists $taken $name]} continue; set name }]
        set took [lmap {cell count} [mix_of $insts] { string cat "$count " [regsub {^sg13g2_} $cell ""] }]
        judge stepping [expr {[llength $names] && ![llength $unlisted]}] \
            "[llength $names] spares taken by this stepping ([join $took {, }]), [llength $unlisted] missing from the list of taken spares"
    }
}
foreach kind {rounding saturation small} {
    set kept [expr {$kind eq "small" ? [concat {*}[dict values $small]] :
        ([dict exists $free $kind] ? [dict get $free $kind] : {})}]
    set counted [lmap {cell count} [mix_of $kept] { string cat "$count " [regsub {^sg13g2_} $cell ""] }]
    puts "note  left in the $kind groups: [join [lsort -dictionary $counted] {, }]"
}

puts "$passed passed, [llength $faults] failed"
exit [expr {[llength $faults] ? 1 : 0}]
