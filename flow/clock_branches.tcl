# SRAM CLOCK BRANCHES
# Sourced by the clock tree stage of a grade that plans its SRAM clock pins
# ahead of the registers. The tree is built with the SRAMs as ordinary sinks.
# Each SRAM's clock pins then move to a branch of their own: a buffer beside
# the pins, fed from an earlier net of the subtree that already clocks them,
# so that the SRAM parts from its neighbours' registers as late as it can and
# the registers' own tree is left as built. Up to two delay buffers ahead of
# the branch buffer fill the steps between the levels of the tree. Of every
# net within reach and every count of delay buffers, the one that comes
# nearest the planned offset is kept.
set db [ord::get_db]
set block [ord::get_db_block]

proc clk_register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *slgcp* $master] || [string match RM_* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e9} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { fail "no register arrival of clk" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The output net of a new clock buffer, at the given place.
proc branch_cell {name master x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# Feeds the branch buffer from the candidate net through the first count of
# the delay buffers.
proc wire_branch {candidate delays branch count} {
    set chain [concat [lrange $delays 0 [expr {$count - 1}]] [list $branch]]
    foreach inst [concat $delays [list $branch]] { [$inst findITerm A] disconnect }
    set source $candidate
    foreach inst $chain {
        [$inst findITerm A] connect $source
        set source [[$inst findITerm X] getNet]
    }
}

# Whether a clock gate lies between the net and the clock's port.
proc behind_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} { return 1 }
    }
    return 1
}

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set index 0
set chosen {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
    if {![llength $pins]} continue
    lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
    set pin_name [$inst getName]/[[[lindex $pins 0] getMTerm] getName]

    # Candidates: the nets above the pins' leaf whose driver lies within
    # reach and has room for one more load.
    set candidates {}
    set net [[lindex $pins 0] getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [set net [$input getNet]] eq "NULL" || [$net getFirstOutput] eq "NULL"} break
        lassign [[$net getFirstOutput] getAvgXY] - x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > [dbu $macro_branch_reach]} continue
        if {[llength [$net getITerms]] - 1 < $fanout_limit} { lappend candidates $net }
    }
    if {![llength $candidates]} { fail "no net within reach to branch [$inst getName] from" }

    incr index
    set side [expr {[$inst getOrient] in {MX R180} ? 1 : -1}]
    set y [expr {$pin_y + $side * [dbu [expr {$pin_edge_halo + 4.0}]]}]
    set branch [branch_cell clkbranch_$index $macro_branch_buffer $pin_x $y]
    set delays [list [branch_cell clkbranch_${index}_delay_0 $macro_branch_delay [expr {$pin_x - [dbu 10.0]}] $y] \
        [branch_cell clkbranch_${index}_delay_1 $macro_branch_delay [expr {$pin_x - [dbu 20.0]}] $y]]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect [[$branch findITerm X] getNet]
    }
    set best {}
    set best_gap inf
    foreach candidate $candidates {
        foreach count {0 1 2} {
            wire_branch $candidate $delays $branch $count
            estimate_parasitics -placement
            set offset [expr {[clk_register_mean] - [get_property [get_pins $pin_name] arrival_max_rise]}]
            if {abs($offset - $macro_clock_offset) < $best_gap} {
                set best_gap [expr {abs($offset - $macro_clock_offset)}]
                set best [list $candidate $count $offset]
            }
        }
    }
    # Where the subtree has no net near enough to the plan, any net of the
    # ungated tree within reach is tried, whose arrival lies in range.
    if {$best_gap > 0.05} {
        set target [expr {[clk_register_mean] - $macro_clock_offset}]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || $net in $candidates || [string match clkbranch_* [$net getName]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
            if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
            lassign [$driver getAvgXY] - x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > [dbu $macro_branch_reach]} continue
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e9 || abs($arrival + 0.15 - $target) > 0.25 || [behind_gate $net]} continue
            foreach count {0 1 2} {
                wire_branch $net $delays $branch $count
                estimate_parasitics -placement
                set offset [expr {[clk_register_mean] - [get_property [get_pins $pin_name] arrival_max_rise]}]
                if {abs($offset - $macro_clock_offset) < $best_gap} {
                    set best_gap [expr {abs($offset - $macro_clock_offset)}]
                    set best [list $net $count $offset]
                }
            }
        }
    }
    lassign $best candidate count offset
    wire_branch $candidate $delays $branch $count
    foreach unused [lrange $delays $count end] {
        [$unused findITerm A] disconnect
        set net [[$unused findITerm X] getNet]
        odb::dbInst_destroy $unused
        odb::dbNet_destroy $net
    }
    lappend chosen [format "%s from %s with %d delay cells, %.3f ns" [$inst getName] [$candidate getName] $count $offset]
}
global_connect
foreach line $chosen { puts "trees: branch of $line" }
