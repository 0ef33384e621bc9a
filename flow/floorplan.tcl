source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$table_master.lef
read_lef $sram_views/lef/$capture_master.lef
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design [expr {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne "" ? $::env(DESIGN_TOP) : "dpd"}]
read_constraints $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# AREA
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {[plain_flop $master] && $twin ne "NULL"} {
        set cell_area [expr {$cell_area + [um [$twin getWidth]] * [um [$twin getHeight]]}]
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_goal [expr {($cell_area + $macro_area) / $utilization}]
puts [format "cells %.0f um2, macros %.0f um2, core goal %.0f um2" $cell_area $macro_area $core_goal]

# OUTLINE
# The L-shaped core is the die less its margin, so its area is
# (W - 2mx)(aW - 2my) - nw*nh*a*W^2, solved here for the width W.
lassign $core_margin margin_x margin_y
set notch_share [expr {$notch_width_share * $notch_height_share}]
set quadratic [expr {$aspect_ratio * (1.0 - $notch_share)}]
set linear [expr {2.0 * $margin_y + 2.0 * $aspect_ratio * $margin_x}]
set constant [expr {4.0 * $margin_x * $margin_y - $core_goal}]
set width [expr {($linear + sqrt($linear ** 2 - 4.0 * $quadratic * $constant)) / (2.0 * $quadratic)}]
set height [expr {$aspect_ratio * $width}]

set table [$db findMaster $table_master]
set capture [$db findMaster $capture_master]
set table_width [um [$table getWidth]]
set table_height [um [$table getHeight]]
set capture_width [um [$capture getWidth]]
set capture_height [um [$capture getHeight]]

# A derivative whose tables stand in rows may size the outline by its lower
# row: that row and the east strip fit under the arm, and the height is solved
# for the start utilization. Otherwise the row must at least fit the width.
if {[info exists table_rows]} {
    set row_count [lindex $table_rows 0]
    set row_width [expr {$row_count * $table_width + ($row_count - 1) * $table_gap}]
    if {$outline_rule eq "table_row"} {
        set width [expr {($margin_x + $row_width + $side_halo + $east_strip) / (1.0 - $notch_width_share)}]
        set height [expr {($core_goal + 2.0 * $margin_y * ($width - 2.0 * $margin_x))
            / ($width - 2.0 * $margin_x - $notch_share * $width)}]
    } elseif {$width < 2.0 * $margin_x + $row_width} {
        fail [format "a row of %d tables needs %.0f um, the outline is %.0f um wide" $row_count $row_width $width]
    }
    puts [format "die: outline by %s, %.1f x %.1f um before snapping" $outline_rule $width $height]
}

# The capture block needs the whole arm beside the notch: widen and flatten if short.
set capture_row_count [expr {[info exists capture_rows] ? $capture_rows : 2}]
set arm_width [expr {2.0 * $capture_width + $capture_gap + $east_strip + 2.0 * $margin_x}]
set least_width [expr {$arm_width / (1.0 - $notch_width_share)}]
if {$width < $least_width} {
    set width $least_width
    set height [expr {($core_goal + 2.0 * $margin_y * ($width - 2.0 * $margin_x))
        / ($width - 2.0 * $margin_x - $notch_share * $width)}]
}
# A derivative for a smaller slot gives its outline, whatever its cells ask for.
if {[info exists die_size]} {
    lassign $die_size width height
    if {$width < $least_width} {
        fail [format "the capture block needs a die of %.0f um, the outline is %.0f um wide" $least_width $width]
    }
    set width [expr {2 * $margin_x + round(($width - 2 * $margin_x) / $site_width) * $site_width}]
    set height [expr {2 * $margin_y + round(($height - 2 * $margin_y) / $row_height) * $row_height}]
    puts [format "die: outline of %.2f x %.2f um as set, %d rows" $width $height \
        [expr {round(($height - 2 * $margin_y) / $row_height)}]]
}
set width [expr {2 * $margin_x + ceil(($width - 2 * $margin_x) / $site_width) * $site_width}]
set height [expr {2 * $margin_y + ceil(($height - 2 * $margin_y) / $row_height) * $row_height}]
set notch_x [expr {$width - round($notch_width_share * $width / $site_width) * $site_width}]
set notch_y [expr {$height - round($notch_height_share * $height / $row_height) * $row_height}]

# A speed grade takes the outline of a released layout, whatever its own
# cells would ask for, so that it drops into the same slot on the chip.
proc read_def_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "no units in $file" }
    list $text $units
}
set from_layout [expr {[info exists outline_def] && $outline_def ne ""}]
if {$from_layout} {
    lassign [read_def_text $outline_def] layout_text layout_units
    if {![regexp {DIEAREA([^;]*);} $layout_text -> corners]} { fail "no outline in $outline_def" }
    set xs [lsort -real -unique [lmap {x y} [regexp -all -inline {[-\d]+} $corners] { expr {$x / double($layout_units)} }]]
    set ys [lsort -real -unique [lmap {x y} [regexp -all -inline {[-\d]+} $corners] { expr {$y / double($layout_units)} }]]
    if {[llength $xs] != 3 || [llength $ys] != 3} { fail "the outline of $outline_def is no L: $corners" }
    lassign $xs - notch_x width
    lassign $ys - notch_y height
    puts [format "die: outline of %s, %.2f x %.2f um with the notch from (%.2f, %.2f)" \
        $outline_def $width $height $notch_x $notch_y]
}

set stack [expr {2.0 * $table_height + $table_channel + $capture_row_count * $capture_height
    + ($capture_row_count - 1) * $capture_channel}]
if {$stack + 2 * $margin_y + 2 * $pin_edge_halo > $height} {
    fail "the table and capture blocks need [format %.0f $stack] um of height"
}

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y \
    [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]
initialize_floorplan -site CoreSite -die_area $die -core_area $core
odb::dbStringProperty_create $block notch [lmap value [list $notch_x $notch_y $width $height] {dbu $value}]
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)
    - ($width - $notch_x) * ($height - $notch_y)}]
set start [expr {($cell_area + $macro_area) / $core_area}]
puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), core %.0f um2, utilization %.1f%%" \
    $width $height $notch_x $notch_y $core_area [expr {100.0 * $start}]]
set record [open $::env(PNR_DIR)/floorplan.txt w]
puts $record [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.4f" \
    $cell_area $macro_area $core_area $start]
close $record

# TRACKS
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# GAIN TABLES
# Lower row mirrored (MX) and upper row upright, so that both pin edges face the channel.
proc snap {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}
set tables [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} continue
    $inst getName
}]]
set lower_y $margin_y
set upper_y [snap [expr {$margin_y + $table_height + $table_channel}] $pitch_y]
if {[info exists table_rows]} {
    # Rows of tables, west to east in the order of their terms: the lower row
    # first, then the upper row from the west. Each column keeps a gap.
    lassign $table_rows lower_count upper_count
    if {[llength $tables] != $lower_count + $upper_count} {
        fail "[llength $tables] gain table SRAMs, the floorplan holds $lower_count + $upper_count"
    }
    set column_xs {}
    for {set column 0} {$column < max($lower_count, $upper_count)} {incr column} {
        lappend column_xs [snap [expr {$margin_x + $column * ($table_width + $table_gap)}] $site_width]
    }
    set table_places {}
    foreach name $tables {
        set slot [llength $table_places]
        if {$slot < $lower_count} {
            lappend table_places [list $name [lindex $column_xs $slot] $lower_y MX]
        } else {
            lappend table_places [list $name [lindex $column_xs [expr {$slot - $lower_count}]] $upper_y R0]
        }
    }
    foreach place $table_places {
        lassign $place name x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
    set west_x [lindex $column_xs 0]
    set east_x [lindex $column_xs end]
} else {
    if {[llength $tables] != 4} { fail "[llength $tables] gain table SRAMs, the floorplan holds 4" }
    set west_x $margin_x
    set east_x [snap [expr {$margin_x + $table_width + $table_gap}] $site_width]
    foreach name $tables x [list $west_x $east_x $west_x $east_x] y [list $lower_y $lower_y $upper_y $upper_y] \
        orient {MX MX R0 R0} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
}

# CAPTURE MEMORIES
# The output pair takes the east column, nearest the output registers at the
# notch. Both columns keep the same orientation: a read selects bit b or b+32
# of one of the four words, and these eight pins then lie 1,230 um apart for
# every b, where mirroring one column would spread some of them over 1,560 um.
set captures [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} continue
    $inst getName
}]]
set output_pair {}
set feedback_pair {}
foreach name $captures {
    if {[matches $output_capture_instances $name]} {
        lappend output_pair $name
    } else {
        lappend feedback_pair $name
    }
}
if {[llength $output_pair] != $capture_row_count || [llength $feedback_pair] != $capture_row_count} {
    fail "capture SRAMs: output {$output_pair}, feedback {$feedback_pair}, $capture_row_count of each planned"
}
set top_y [expr {floor(($height - $margin_y - $capture_height) / $pitch_y) * $pitch_y}]
set bottom_y [expr {floor(($top_y - $capture_channel - $capture_height) / $pitch_y) * $pitch_y}]
set capture_east_x [snap [expr {$margin_x + $capture_width + $capture_gap}] $site_width]
if {$capture_row_count == 1} {
    # One SRAM a buffer, side by side at the north edge, every pin facing south.
    set bottom_y $top_y
    foreach name [concat $feedback_pair $output_pair] x [list $margin_x $capture_east_x] {
        place_macro -macro_name $name -location [list $x $top_y] -orientation R0 -exact
    }
} else {
    foreach name [concat $feedback_pair $output_pair] \
        x [list $margin_x $margin_x $capture_east_x $capture_east_x] \
        y [list $bottom_y $top_y $bottom_y $top_y] orient {MX R0 MX R0} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
}

# KEEP-OUTS
# Rows stop at the side halo. The pin edges get a deeper strip for pin access
# and hold buffers, and the column gaps stay free of cells as routing channels.
# The global placer spreads cells over the bounding box of the core, so the
# notch, which has no rows, is blocked too.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo \
    -row_min_width [expr {max($table_gap, $capture_gap, $east_strip)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $side_halo}]
    set x1 [expr {[um [$box xMax]] + $side_halo}]
    if {[$inst getOrient] in {MX R180}} {
        create_blockage -region [list $x0 [um [$box yMax]] $x1 [expr {[um [$box yMax]] + $pin_edge_halo}]]
    } else {
        create_blockage -region [list $x0 [expr {[um [$box yMin]] - $pin_edge_halo}] $x1 [um [$box yMin]]]
    }
}
create_blockage -region [list $notch_x $notch_y $width $height]
if {[info exists table_rows]} {
    # A strip of rows narrower than the capture channel between the upper
    # tables and the capture block would take stray buffers that no spare
    # group or clock leaf reaches: it is blocked.
    set strip_y0 [expr {$upper_y + $table_height}]
    set strip_y1 $bottom_y
    if {$strip_y1 - $strip_y0 < $capture_channel} {
        set strip_x1 [expr {[lindex $column_xs [expr {[lindex $table_rows 1] - 1}]] + $table_width + $side_halo}]
        create_blockage -region [list $margin_x $strip_y0 $strip_x1 $strip_y1]
        puts [format "die: strip of %.1f um between the upper tables and the capture block blocked" \
            [expr {$strip_y1 - $strip_y0}]]
    }
    foreach y [list $lower_y $upper_y] count $table_rows {
        for {set column 1} {$column < $count} {incr column} {
            create_blockage -region [list [expr {[lindex $column_xs [expr {$column - 1}]] + $table_width}] \
                [expr {$y - $side_halo}] [lindex $column_xs $column] [expr {$y + $table_height + $side_halo}]]
        }
    }
} else {
    foreach y [list $lower_y $upper_y] {
        create_blockage -region [list [expr {$margin_x + $table_width}] [expr {$y - $side_halo}] $east_x \
            [expr {$y + $table_height + $side_halo}]]
    }
}
foreach y [lsort -unique -real [list $bottom_y $top_y]] {
    create_blockage -region [list [expr {$margin_x + $capture_width}] [expr {$y - $side_halo}] $capture_east_x \
        [expr {min($y + $capture_height + $side_halo, $height - $margin_y)}]]
}

# PINS
# Ports are found by pattern and spread in groups along their edges, on the
# tracks of Metal2 (horizontal edges) and Metal3 (vertical edges).
lassign $pin_layers across_layer along_layer
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            $bterm getName
        }]] { if {$bterm ni $found} { lappend found $bterm } }
    }
    if {![llength $found]} { fail "no port matches $patterns" }
    return $found
}

proc spread {names from to pitch} {
    set count [llength $names]
    set step [expr {min($pitch, ($to - $from) / double($count))}]
    set start [expr {($from + $to - $step * ($count - 1)) / 2.0}]
    set places {}
    for {set i 0} {$i < $count} {incr i} { lappend places [expr {$start + $i * $step}] }
    return $places
}

proc place_row {names layer edge from to pitch grid} {
    foreach name $names at [spread $names $from $to $pitch] {
        set at [expr {round($at / $grid) * $grid}]
        switch $edge {
            south { set location [list $at 0.5] }
            notch_south { set location [list $at [expr {$::notch_y - 0.5}]] }
            west { set location [list 0.5 $at] }
            notch_west { set location [list [expr {$::notch_x - 0.5}] $at] }
        }
        set size [expr {$edge in {south notch_south} ? {0.3 1.0} : {1.0 0.3}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}

place_row [ports_of {tx_in_i* tx_in_q* tx_in_valid}] $along_layer west \
    [expr {$lower_y + $table_height + $pin_edge_halo}] [expr {$upper_y - $pin_edge_halo}] $pin_pitch $pitch_y
place_row [ports_of {tx_out_i*}] $across_layer notch_south \
    [expr {$notch_x + $margin_x}] [expr {$notch_x + 200.0}] $pin_pitch $pitch_x
# Where the capture block stands clear of the notch, its west edge faces
# rows, and the pins take a fixed span above the notch's corner.
if {[info exists output_pin_span]} {
    set output_top [expr {$notch_y + $output_pin_span}]
} elseif {$capture_row_count == 1} {
    set output_top [expr {min($notch_y + 200.0, $top_y - $pin_edge_halo)}]
} else {
    set output_top [expr {min($notch_y + 200.0, $bottom_y - $side_halo)}]
}
place_row [ports_of {tx_out_q* tx_out_valid}] $along_layer notch_west \
    [expr {$notch_y + $margin_y}] $output_top $pin_pitch $pitch_y

# The packet unit lies north-west of the south edge, so its ports take the west
# end. rsp_ready comes first: it enables the response registers and the queue
# without a register between, the one port path that holds logic.
set south [ports_of {rsp_ready cfg_valid cfg_data* cfg_ready rsp_valid rsp_data* fb_i* fb_q* fb_valid
    fb_clk fb_rst_n clk rst_n test_mode scan_en scan_in* scan_out*}]
# A derivative may set clk apart, in a column gap of the lower table row, so
# that the tree starts in the table channel at the middle of the die.
if {[info exists clock_pin_gap]} {
    set south [lsearch -all -inline -not -exact $south clk]
    set gap_x [expr {([lindex $column_xs [expr {$clock_pin_gap - 1}]] + $table_width
        + [lindex $column_xs $clock_pin_gap]) / 2.0}]
    place_row clk $across_layer south $gap_x $gap_x $pin_pitch $pitch_x
    puts [format "die: clk at x %.2f um, in the gap after lower table %d" \
        [expr {round($gap_x / $pitch_x) * $pitch_x}] $clock_pin_gap]
}
# Or at a given place on the south edge, near the middle of its registers.
if {[info exists clock_pin_x]} {
    set south [lsearch -all -inline -not -exact $south clk]
    place_row clk $across_layer south $clock_pin_x $clock_pin_x $pin_pitch $pitch_x
    puts [format "die: clk at x %.2f um" [expr {round($clock_pin_x / $pitch_x) * $pitch_x}]]
}
place_row $south $across_layer south [expr {$notch_x + $margin_x}] [expr {$width - $margin_x}] $pin_pitch $pitch_x

# A speed grade puts every signal pin where the released layout has it, with
# the same shape and layer, and each one is read back.
if {$from_layout} {
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;}
    set copied 0
    foreach {- name layer x0 y0 x1 y1 px py orient} [regexp -all -inline -- $pattern $layout_text] {
        if {$orient ne "N"} { fail "pin $name of $outline_def has orientation $orient" }
        if {[$block findBTerm $name] eq "NULL"} { fail "pin $name of $outline_def is no port of the netlist" }
        set scale [expr {1.0 / $layout_units}]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($px + ($x0 + $x1) / 2.0) * $scale}] [expr {($py + ($y0 + $y1) / 2.0) * $scale}]] \
            -pin_size [list [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}]]
        set placed [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set wanted [list [dbu [expr {($px + $x0) * $scale}]] [dbu [expr {($py + $y0) * $scale}]] \
            [dbu [expr {($px + $x1) * $scale}]] [dbu [expr {($py + $y1) * $scale}]]]
        if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $wanted} {
            fail "pin $name landed at [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax], not at $wanted"
        }
        incr copied
    }
    set signal_ports [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$copied != $signal_ports} { fail "$copied pins read from $outline_def for $signal_ports signal ports" }
    puts "die: $copied pins as in $outline_def"
}

set loose [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $loose]} { fail "ports without a place: $loose" }

# TIE CELLS
foreach tie $tie_cells {
    lassign [split $tie /] cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# FEEDBACK REGISTERS
# Where a grade plans it, every register of fb_clk is held in a region at the
# fb_* pins, so that the FIFO's write side, its sample registers and the
# fb_clk tree stay at the port. The names are taken now, before the scan swap
# makes the flops anew.
if {[info exists feedback_region]} {
    set feedback_names [lmap cell [all_registers -clock [get_clocks fb_clk]] { [sta::sta_to_db_inst $cell] getName }]
}

# SCAN FLOPS
# Each flop is rebuilt under its own name as its scan twin now, before the grid
# exists; the twin has two more pins, so the master cannot simply be swapped.
# The scan data pins are stitched by location after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![plain_flop $master]} continue
    set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {$twin eq "NULL"} { fail "[$inst getName]: [$master getName] has no scan twin" }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend links [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# INDEX REGISTERS
# Placement alone pulls the magnitude register to table 0, the one SRAM that it
# addresses directly. The region holds it and the index delay line in the
# channel, midway between the four address pin groups. It is filled after the
# scan swap, which makes the flops anew.
lassign $index_region region_width region_height
set address_xs {}
foreach name $tables {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match {A_ADDR*} [[$iterm getMTerm] getName]]} continue
        lassign [lindex [$iterm getGeometries] 0] layer pin
        lappend address_xs [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    }
}
if {[info exists index_centre] && $index_centre eq "span"} {
    set centre_x [expr {([tcl::mathfunc::min {*}$address_xs] + [tcl::mathfunc::max {*}$address_xs]) / 2.0}]
} else {
    set centre_x [expr {[tcl::mathop::+ {*}$address_xs] / [llength $address_xs]}]
}
set centre_y [expr {($lower_y + $table_height + $upper_y) / 2.0}]
set region [odb::dbRegion_create $block index_registers]
odb::dbBox_create $region [dbu [expr {$centre_x - $region_width / 2}]] [dbu [expr {$centre_y - $region_height / 2}]] \
    [dbu [expr {$centre_x + $region_width / 2}]] [dbu [expr {$centre_y + $region_height / 2}]]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region index_registers]
foreach inst [$block getInsts] {
    if {[matches $index_registers [$inst getName]]} { $group addInst $inst }
}
if {[llength [$group getInsts]] < 9} { fail "index registers: [llength [$group getInsts]] match $index_registers" }
puts "regions: index_registers holds [llength [$group getInsts]] registers"

# The gates in the fan-in of the given registers, back to any register,
# SRAM or port, that no cell outside the cone reads.
proc stage_gates {registers} {
    set cone {}
    set pending {}
    foreach register $registers { lappend pending [[$register findITerm D] getNet] }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $cone $gate]} continue
        dict set cone $gate 1
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    set inside [dict create {*}[concat {*}[lmap register $registers { list $register 1 }]]]
    set gates {}
    foreach gate [dict keys $cone] {
        set private 1
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set reader [$load getInst]
                if {$reader ne $gate && ![dict exists $cone $reader] && ![dict exists $inside $reader]} { set private 0 }
            }
        }
        if {$private} { lappend gates $gate }
    }
    return $gates
}

# TAP REGISTERS
# The sample chain runs from the west input to the bypass output at the
# notch, and the placer strings each bit evenly along that way, so a tap
# stage can land a millimetre from its multiplier. The region holds the taps
# at the east mouth of the table channel, where the multipliers take their
# gains.
# A derivative holds each term's tap register, and where it names them the
# registers of the term's first multiplier stage with the gates in front of
# them, in a region of its own at its table's pin edge, in front of the read
# registers. The first stage then reads the gain and the tap within the region.
if {[info exists term_taps]} {
    lassign $term_region region_width region_height
    foreach {term patterns} $term_taps {
        set inst [lindex [lmap name $tables { if {![matches "*g_term?$term?.*" $name]} continue; $block findInst $name }] 0]
        if {$inst eq ""} { fail "no table SRAM for term $term" }
        set dout_xs {}
        foreach iterm [$inst getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
            lassign [lindex [$iterm getGeometries] 0] layer pin
            lappend dout_xs [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        }
        set box [$inst getBBox]
        set x0 [expr {[tcl::mathop::+ {*}$dout_xs] / [llength $dout_xs] - $region_width / 2}]
        set x0 [expr {max([um [$box xMin]], min($x0, [um [$box xMax]] - $region_width))}]
        if {[$inst getOrient] in {MX R180}} {
            set y0 [expr {[um [$box yMax]] + $pin_edge_halo + $term_region_offset}]
        } else {
            set y0 [expr {[um [$box yMin]] - $pin_edge_halo - $term_region_offset - $region_height}]
        }
        set region [odb::dbRegion_create $block term_$term]
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $region_width}]] [dbu [expr {$y0 + $region_height}]]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region term_$term]
        set taps 0
        set stage {}
        foreach member [$block getInsts] {
            if {[matches $patterns [$member getName]]} {
                $group addInst $member
                incr taps
            } elseif {[info exists term_stage_registers]
                && [matches [string map [list %k $term] $term_stage_registers] [$member getName]]} {
                lappend stage $member
            }
        }
        # I and Q of one tap, 16 bits each.
        if {$taps != 32} { fail "term $term: $taps tap registers match $patterns" }
        set gates 0
        if {[llength $stage]} {
            foreach member $stage { $group addInst $member }
            foreach gate [expr {[info exists term_stage_gates] && !$term_stage_gates ? {} : [stage_gates $stage]}] {
                $group addInst $gate
                incr gates
            }
        }
        puts [format "regions: term_%d at (%.0f, %.0f), %.0f x %.0f um, holds %d tap registers, %d stage registers, %d gates" \
            $term $x0 $y0 $region_width $region_height $taps [llength $stage] $gates]
    }
} else {
    lassign $tap_region region_width region_height
    set mouth_x [expr {$east_x + $table_width + $region_width / 2}]
    set region [odb::dbRegion_create $block tap_registers]
    odb::dbBox_create $region [dbu [expr {$mouth_x - $region_width / 2}]] [dbu [expr {$centre_y - $region_height / 2}]] \
        [dbu [expr {$mouth_x + $region_width / 2}]] [dbu [expr {$centre_y + $region_height / 2}]]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region tap_registers]
    foreach inst [$block getInsts] {
        if {[matches $tap_registers [$inst getName]]} { $group addInst $inst }
    }
    # Four tap stages of I and Q, 16 bits each.
    if {[llength [$group getInsts]] != 128} { fail "tap registers: [llength [$group getInsts]] match $tap_registers" }
    puts "regions: tap_registers holds [llength [$group getInsts]] registers"
}

if {[info exists feedback_region]} {
    lassign $feedback_region region_width region_height
    set pin_xs [lmap bterm [$block getBTerms] {
        if {![string match fb_* [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        um [expr {([$box xMin] + [$box xMax]) / 2}]
    }]
    set pin_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
    set x0 [expr {max($margin_x, $pin_x - $region_width / 2)}]
    set x1 [expr {min($width - $margin_x, $x0 + $region_width)}]
    set y0 [expr {$margin_y + $pin_edge_halo}]
    set region [odb::dbRegion_create $block feedback_registers]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu [expr {$y0 + $region_height}]]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region feedback_registers]
    foreach name $feedback_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "feedback register $name is gone after the scan swap" }
        $group addInst $inst
    }
    if {[llength [$group getInsts]] < 300} { fail "feedback registers: only [llength [$group getInsts]] on fb_clk" }
    puts [format "regions: feedback_registers holds %d registers, %.0f to %.0f um along the south edge" \
        [llength [$group getInsts]] $x0 $x1]
}

# READ REGISTERS
# A flop that an SRAM output drives directly is set in the first free row in
# front of that pin, outside the pin-edge halo, and held there through
# placement. Timing-driven placement would otherwise pull some of them hundreds
# of microns towards the multipliers.
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set taken {}
set held 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set macro [$driver getInst]
    if {![[$macro getMaster] isBlock]} continue
    lassign [lindex [$driver getGeometries] 0] layer pin
    set box [$macro getBBox]
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $cell_width) / 2}]
    set x [expr {[dbu $margin_x] + (($x - [dbu $margin_x]) / [dbu $site_width]) * [dbu $site_width]}]
    set step [dbu $row_height]
    if {[$macro getOrient] in {MX R180}} {
        set y [expr {[$box yMax] + [dbu $pin_edge_halo]}]
        set y [expr {[dbu $margin_y] + (($y - [dbu $margin_y] + $step - 1) / $step) * $step}]
    } else {
        set y [expr {[$box yMin] - [dbu $pin_edge_halo] - $step}]
        set y [expr {[dbu $margin_y] + (($y - [dbu $margin_y]) / $step) * $step}]
        set step [expr {-$step}]
    }
    while {1} {
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span x0 x1
                if {$x < $x1 && $x0 < $x + $cell_width} { set free 0; break }
            }
        }
        if {$free} break
        incr y $step
    }
    dict lappend taken $y [list $x [expr {$x + $cell_width}]]
    $inst setOrient [[lindex [dict get $rows_by_y $y] 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held
}
puts "read registers: $held held in front of their SRAM pins"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

check_macros
check_supplies
check_endpoints 1
save_stage floorplan
