# SPARE CELLS
# Small groups sit on the points of a square grid that lie on free rows with
# placed cells in reach. A pitch of 140 um leaves no point more than 99 um from
# a grid point, and any cell still out of reach, as in a channel between
# SRAMs, gets a group of its own. The two large groups hold the mixes for the
# rounding and the saturation changes.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set reach [dbu [expr {$spare_reach - $spare_slack}]]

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

proc inside {x y box} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# PLACED CELLS
set cells {}
set cell_area 0.0
set buckets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [centre $inst] x y
    lappend cells $x $y
    dict lappend buckets [expr {$x / $reach}],[expr {$y / $reach}] $x $y
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

proc cell_in_reach {x y} {
    global buckets reach
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {![dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} continue
            foreach {cx cy} [dict get $buckets [expr {$column + $dx}],[expr {$row + $dy}]] {
                if {hypot($cx - $x, $cy - $y) <= $reach} { return 1 }
            }
        }
    }
    return 0
}

# GRID OF SMALL GROUPS
# The grid is tried at sixteen offsets, a quarter pitch apart, and the one that
# needs the fewest groups is kept.
set rows [lmap row [$block getRows] { $row getBBox }]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]

proc nearest_cell {cells point} {
    lassign $point px py
    set best {}
    set best_gap inf
    foreach {x y} $cells {
        set gap [expr {hypot($x - $px, $y - $py)}]
        if {$gap < $best_gap} { set best_gap $gap; set best [list $x $y] }
    }
    return $best
}

proc uncovered_cells {cells groups reach} {
    set open {}
    foreach {x y} $cells {
        set covered 0
        foreach group $groups {
            lassign $group gx gy
            if {abs($gx - $x) <= $reach && abs($gy - $y) <= $reach && hypot($gx - $x, $gy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend open $x $y }
    }
    return $open
}

# Grid points count where they lie on a free row with a cell in reach. Cells
# still out of reach are covered one cluster at a time: the group goes to the
# uncovered cell nearest the middle of those in reach of the first of them,
# which keeps it on a row and off the SRAMs.
proc cover {shift_x shift_y} {
    global core pitch rows blockages cells reach
    set groups {}
    for {set y [expr {[$core yMin] + $shift_y}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $shift_x}]} {$x < [$core xMax]} {incr x $pitch} {
            set free 0
            foreach row $rows { if {[inside $x $y $row]} { set free 1; break } }
            foreach blockage $blockages { if {[inside $x $y $blockage]} { set free 0; break } }
            if {$free && [cell_in_reach $x $y]} { lappend groups [list $x $y] }
        }
    }
    set on_grid [llength $groups]
    set open [uncovered_cells $cells $groups $reach]
    while {[llength $open]} {
        lassign $open x y
        set xs 0
        set ys 0
        set count 0
        foreach {cx cy} $open {
            if {hypot($cx - $x, $cy - $y) > $reach} continue
            incr xs $cx
            incr ys $cy
            incr count
        }
        lappend groups [nearest_cell $open [list [expr {$xs / $count}] [expr {$ys / $count}]]]
        set open [uncovered_cells $open [lrange $groups end end] $reach]
    }
    list $on_grid $groups
}

set groups {}
foreach shift_x [lmap step {0 1 2 3} {expr {$step * $pitch / 4}}] {
    foreach shift_y [lmap step {0 1 2 3} {expr {$step * $pitch / 4}}] {
        lassign [cover $shift_x $shift_y] on_grid trial
        if {![llength $groups] || [llength $trial] < [llength $groups]} {
            set groups $trial
            set grid_groups $on_grid
        }
    }
}

# GROUP BUILDER
# Gate inputs are tied low through their own tie cells, a few loads each. Flops
# clock on clk and take the scan enable and the core reset from the nearest
# register that holds them, so they join those trees at a leaf, and they join
# the scan chain of that register.
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set roots {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {[$flop findITerm SCE] eq "NULL" || [[$flop findITerm RESET_B] getNet] eq "NULL"} continue
    set root [source_of [[$flop findITerm RESET_B] getNet]]
    dict incr roots $root
    lappend leaves [list {*}[centre $flop] [[$flop findITerm SCE] getNet] [[$flop findITerm RESET_B] getNet] $root]
}
set core_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]
proc nearest_leaf {x y} {
    global leaves core_root
    set best {}
    set best_gap inf
    foreach leaf $leaves {
        lassign $leaf lx ly enable reset root
        if {$root ne $core_root} continue
        set gap [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$gap < $best_gap} { set best_gap $gap; set best [list $enable $reset] }
    }
    return $best
}
lassign [split $spare_tie /] tie_master tie_pin

set spare_area 0.0
set spare_gates {}
set spare_cells {}
proc build_group {name mix location} {
    global block db clock_net tie_master tie_pin spare_tie_fanout spare_area spare_gates spare_cells
    lassign $location x y
    set inputs {}
    set slot 0
    foreach {master count} $mix {
        set type [$db findMaster $master]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $type ${name}_[regsub {^sg13g2_} $master ""]_$i]
            lappend spare_cells $inst
            set spare_area [expr {$spare_area + [um [$type getWidth]] * [um [$type getHeight]]}]
            $inst setLocation [expr {$x + ($slot % 8) * [dbu 4.0]}] [expr {$y + ($slot / 8) * [dbu 3.78]}]
            $inst setPlacementStatus PLACED
            join_spare_region $inst
            incr slot
            if {[$type findMTerm SCD] ne "NULL"} {
                lassign [nearest_leaf $x $y] enable reset
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm RESET_B] connect $reset
                [$inst findITerm SCE] connect $enable
                join_chain $inst clk
                lappend inputs [$inst findITerm D]
                continue
            }
            lappend spare_gates [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }
    set tie_type [$db findMaster $tie_master]
    for {set i 0} {$i * $spare_tie_fanout < [llength $inputs]} {incr i} {
        set tie [odb::dbInst_create $block $tie_type ${name}_tie_$i]
        lappend spare_cells $tie
        set spare_area [expr {$spare_area + [um [$tie_type getWidth]] * [um [$tie_type getHeight]]}]
        $tie setLocation $x [expr {$y - [dbu 3.78]}]
        $tie setPlacementStatus PLACED
        join_spare_region $tie
        set net [odb::dbNet_create $block ${name}_low_$i]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$i * $spare_tie_fanout}] [expr {($i + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend spare_gates [$tie getName]
    }
}

set index 0
foreach group $groups {
    build_group spare_$index $spare_small $group
    incr index
}

# ROUNDING AND SATURATION GROUPS
# Each large group starts on the placed cell nearest its target, so that it
# lies on rows; legalization then moves it by a few microns.
set rounding_site [nearest_cell $cells [centroid $magnitude_register]]
set saturation_site [nearest_cell $cells [centroid $saturation_logic]]
build_group spare_rounding $spare_rounding $rounding_site
build_group spare_saturation $spare_saturation $saturation_site
lassign $saturation_site x y
lassign [centroid $status_register] status_x status_y

set_dont_touch [get_cells $spare_gates]
puts [format "spares: %d small groups, %d on the grid, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $index $grid_groups $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: saturation group %.0f um from the status register" [um [expr {hypot($x - $status_x, $y - $status_y)}]]]
