source flow/settings.tcl
set def $::env(DEF)
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$::env(PNR_DIR)/scan_chains.txt"}]
set record_file [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "$::env(PNR_DIR)/floorplan.txt"}]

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
proc matches {patterns name} {
    foreach pattern $patterns { if {[string match $pattern [plain $name]]} { return 1 } }
    return 0
}
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# OUTLINE
# The die must be an L: six corners, with the notch at the north-east.
set xs {}
set ys {}
set channel [open $def]
regexp {DIEAREA([^;]*);} [read $channel] -> corners
close $channel
foreach {x y} [regexp -all -inline {[-\d]+} $corners] {
    lappend xs [um $x]
    lappend ys [um $y]
}
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [lindex [lsort -real -unique $xs] 1]
set notch_y [lindex [lsort -real -unique $ys] 1]
set corners [llength $xs]
judge outline [expr {$corners == 6 && [lsort -real -unique $xs] eq [list 0.0 $notch_x $width]
    && abs(($width - $notch_x) / $width - $notch_width_share) < 0.01
    && abs(($height - $notch_y) / $height - $notch_height_share) < 0.01}] \
    [format "%d corners, %.1f x %.1f um, notch %.3f of the width and %.3f of the height" $corners $width $height \
        [expr {($width - $notch_x) / $width}] [expr {($height - $notch_y) / $height}]]

# A speed grade must keep the outline of the layout it replaces, corner for
# corner, and the span of its rows.
proc def_geometry {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || ![regexp {DIEAREA([^;]*);} $text -> corners]} {
        return {}
    }
    set points [lsort -unique [lmap {x y} [regexp -all -inline {[-\d]+} $corners] {
        format "%.3f,%.3f" [expr {$x / double($units)}] [expr {$y / double($units)}]
    }]]
    set rows {}
    foreach {- x y} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) } $text] {
        lappend rows [expr {$x / double($units)}] [expr {$y / double($units)}]
    }
    if {![llength $rows]} { return [list $points {}] }
    set xs [lmap {x y} $rows {set x}]
    set ys [lmap {x y} $rows {set y}]
    list $points [format "%.3f %.3f %.3f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
if {[info exists outline_def] && $outline_def ne ""} {
    lassign [def_geometry $outline_def] wanted_points wanted_rows
    lassign [def_geometry $def] found_points found_rows
    judge same_outline [expr {[llength $wanted_points] == 6 && $found_points eq $wanted_points && $found_rows eq $wanted_rows}] \
        "die corners {$found_points}, rows from x, y to y {$found_rows}; in [file tail $outline_def] {$wanted_points}, {$wanted_rows}"
}

proc in_notch {x y} { expr {$x > $::notch_x && $y > $::notch_y} }

# UTILIZATION
# The start figure comes from the floorplan's own record of the synthesized
# netlist; the core is recomputed here from the outline and the margins.
lassign $core_margin margin_x margin_y
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($width - $notch_x) * ($height - $notch_y)}]
set record [dict create]
if {[file readable $record_file]} {
    set channel [open $record_file]
    foreach {key value} [read $channel] { dict set record $key $value }
    close $channel
}
if {([info exists outline_def] && $outline_def ne "") || [info exists die_size]} {
    # A grade's core is A0's, and a derivative may set its own outline, so the
    # start follows from its own cells and is held only below the placed limit.
    if {[dict exists $record utilization] && [dict exists $record core_area_um2]} {
        judge start_utilization [expr {[dict get $record utilization] <= $placed_utilization_limit
            && abs([dict get $record core_area_um2] - $core_area) < 1.0}] \
            [format "%.1f%% of the L-shaped core of %.0f um2 at the start, limit %.0f%% placed" \
                [expr {100.0 * [dict get $record utilization]}] $core_area [expr {100.0 * $placed_utilization_limit}]]
    } else {
        judge start_utilization 0 "no floorplan record in $record_file"
    }
} elseif {[dict exists $record utilization] && [dict exists $record core_area_um2]} {
    judge start_utilization [expr {abs([dict get $record utilization] - $utilization) < 0.005
        && abs([dict get $record core_area_um2] - $core_area) < 1.0}] \
        [format "%.1f%% of an L-shaped core of %.0f um2 (record %.0f um2)" [expr {100.0 * [dict get $record utilization]}] \
            $core_area [dict get $record core_area_um2]]
} else {
    judge start_utilization 0 "no floorplan record in $record_file"
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
judge placed_utilization [expr {$used / $core_area <= $placed_utilization_limit}] \
    [format "%.1f%% with repairs, scan and spares, limit %.0f%%" [expr {100.0 * $used / $core_area}] \
        [expr {100.0 * $placed_utilization_limit}]]

# MACROS
# Tables: a 2x2 block in the south-west, pin edges facing the channel. Captures:
# a 2x2 block in the north-west arm, pin edges facing their channel, the output
# pair in the east column.
set tables {}
set captures {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $table_master} { lappend tables $inst }
    if {$master eq $capture_master} { lappend captures $inst }
}
proc pin_edge_up {inst} { expr {[$inst getOrient] in {MX R180}} }
proc block_rows {insts} {
    set lower {}
    set upper {}
    set middle [expr {([tcl::mathfunc::min {*}[lmap i $insts {[$i getBBox] yMin}]]
        + [tcl::mathfunc::max {*}[lmap i $insts {[$i getBBox] yMax}]]) / 2}]
    foreach inst $insts {
        if {[[$inst getBBox] yMax] < $middle} { lappend lower $inst } else { lappend upper $inst }
    }
    list $lower $upper
}
# A derivative with rows of tables holds its row counts, and every table
# lies in the lower part of the L, under the arm.
lassign [block_rows $tables] lower upper
if {[info exists table_rows]} {
    lassign $table_rows lower_count upper_count
    set ok [expr {[llength $lower] == $lower_count && [llength $upper] == $upper_count}]
} else {
    set ok [expr {[llength $tables] == 4 && [llength $lower] == 2 && [llength $upper] == 2}]
}
foreach inst $lower { if {[$inst getOrient] ne "MX"} { set ok 0 } }
foreach inst $upper { if {[$inst getOrient] ne "R0"} { set ok 0 } }
foreach inst $tables {
    lassign [centre $inst] x y
    if {[info exists table_rows]} {
        if {[um [[$inst getBBox] xMax]] > $notch_x || $y > $notch_y} { set ok 0 }
    } elseif {$x > $notch_x || $y > $height / 2} { set ok 0 }
}
set table_channel_height 0.0
if {$ok} {
    set upper_bottom [[[lindex $upper 0] getBBox] yMin]
    set lower_top [[[lindex $lower 0] getBBox] yMax]
    set table_channel_height [um [expr {$upper_bottom - $lower_top}]]
}
judge table_block [expr {$ok && abs($table_channel_height - $table_channel) < 1.0}] \
    [format "%d tables, lower row %s, upper row %s, channel %.1f um" [llength $tables] \
        [lmap i $lower {$i getOrient}] [lmap i $upper {$i getOrient}] $table_channel_height]

lassign [block_rows $captures] lower upper
if {[info exists capture_rows] && $capture_rows == 1} {
    # One row at the north edge of the arm, every pin edge facing south.
    set lower {}
    set upper $captures
    set top [expr {$height - $margin_y}]
    set ok [expr {[llength $captures] == 2}]
    foreach inst $captures { if {[um [[$inst getBBox] yMax]] < $top - $row_height} { set ok 0 } }
} else {
    set ok [expr {[llength $captures] == 4 && [llength $lower] == 2 && [llength $upper] == 2}]
}
foreach inst $lower { if {![pin_edge_up $inst]} { set ok 0 } }
foreach inst $upper { if {[pin_edge_up $inst]} { set ok 0 } }
set east [tcl::mathfunc::max {*}[lmap i $captures {[$i getBBox] xMin}]]
foreach inst $captures {
    lassign [centre $inst] x y
    if {$x > $notch_x || $y < $notch_y - 100.0} { set ok 0 }
    set output [matches $output_capture_instances [$inst getName]]
    if {$output != ([[$inst getBBox] xMin] == $east)} { set ok 0 }
}
judge capture_block $ok "[llength $captures] captures, lower row [lmap i $lower {$i getOrient}], upper row [lmap i $upper {$i getOrient}]"

# KEEP-OUTS
# No cell in the notch, within a halo of an SRAM (deeper on the pin edge), or in
# a column gap between two SRAMs.
set keepouts {}
foreach inst [concat $tables $captures] {
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $side_halo}]
    set x1 [expr {[um [$box xMax]] + $side_halo}]
    set y0 [expr {[um [$box yMin]] - ([pin_edge_up $inst] ? $side_halo : $pin_edge_halo)}]
    set y1 [expr {[um [$box yMax]] + ([pin_edge_up $inst] ? $pin_edge_halo : $side_halo)}]
    lappend keepouts [list $x0 $y0 $x1 $y1]
}
# The gap east of every SRAM that has a neighbour of its block in its row.
foreach group [list $tables $captures] gap [list $table_gap $capture_gap] {
    foreach inst $group {
        set box [$inst getBBox]
        foreach other $group {
            set next [$other getBBox]
            if {[$next yMin] != [$box yMin] || [$next xMin] <= [$box xMax]
                || [um [$next xMin]] > [um [$box xMax]] + $gap + 1.0} continue
            lappend keepouts [list [um [$box xMax]] [um [$box yMin]] [um [$next xMin]] [um [$box yMax]]]
        }
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {[in_notch $x1 $y1] || [in_notch $x0 $y1] || [in_notch $x1 $y0]} { lappend intruders "[plain [$inst getName]] in the notch" }
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001} {
            lappend intruders "[plain [$inst getName]] at [format %.1f,%.1f $x0 $y0]"
            break
        }
    }
}
judge keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] cells inside [llength $keepouts] keep-outs and the notch [lrange $intruders 0 4]"

# PINS
# Each port group on its own edge, on Metal2 to Metal5.
set table_height [um [[[ord::get_db] findMaster $table_master] getHeight]]
set table_top [tcl::mathfunc::max {*}[lmap i $tables {um [[$i getBBox] yMax]}]]
set table_bottom [tcl::mathfunc::min {*}[lmap i $tables {um [[$i getBBox] yMin]}]]
# A derivative puts clk in the gap after the lower row's table number
# clock_pin_gap, counted from the west.
if {[info exists clock_pin_gap]} {
    set lower_row [lsort -real -index 0 [lmap inst [lindex [block_rows $tables] 0] {
        list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
    }]]
    set clock_gap_x0 [lindex $lower_row [expr {$clock_pin_gap - 1}] 1]
    set clock_gap_x1 [lindex $lower_row $clock_pin_gap 0]
}
set misplaced {}
set along [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "$name on $layer"; continue }
    switch -glob $name {
        tx_in_* { set ok [expr {$x0 == 0.0 && $y0 > $table_bottom + $table_height && $y1 < $table_top - $table_height}] }
        tx_out_i* { set ok [expr {abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x}] }
        tx_out_* {
            set ok [expr {abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y}]
            if {[info exists output_pin_span] && $y1 > $notch_y + $output_pin_span} { set ok 0 }
        }
        clk {
            if {[info exists clock_pin_x]} {
                set ok [expr {$y0 == 0.0 && abs(($x0 + $x1) / 2 - $clock_pin_x) <= $pin_pitch}]
            } elseif {[info exists clock_pin_gap]} {
                set ok [expr {$y0 == 0.0 && $x0 >= $clock_gap_x0 && $x1 <= $clock_gap_x1}]
            } else {
                set ok [expr {$y0 == 0.0 && $x0 >= $notch_x}]
            }
        }
        default { set ok [expr {$y0 == 0.0 && $x0 >= $notch_x}] }
    }
    if {!$ok} { lappend misplaced "$name at [format %.1f,%.1f $x0 $y0]" }
    if {$y0 == 0.0} {
        dict lappend along south [expr {($x0 + $x1) / 2}]
    } elseif {$x0 == 0.0} {
        dict lappend along west [expr {($y0 + $y1) / 2}]
    } elseif {abs($y1 - $notch_y) < 0.01} {
        dict lappend along notch_south [expr {($x0 + $x1) / 2}]
    } elseif {abs($x1 - $notch_x) < 0.01} {
        dict lappend along notch_west [expr {($y0 + $y1) / 2}]
    }
}
# Pins on one edge stand at least half the pin pitch apart.
set crowded {}
dict for {edge places} $along {
    set places [lsort -real $places]
    foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
        if {$b - $a < $pin_pitch / 2} { lappend crowded [format "%s %.2f and %.2f" $edge $a $b] }
    }
}
judge pin_spacing [expr {![llength $crowded]}] \
    "[dict size $along] edges, [llength $crowded] pairs closer than [format %.1f [expr {$pin_pitch / 2}]] um [lrange $crowded 0 2]"
judge pins [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# ROUTING LAYERS
# Signals stop at Metal5; the grid uses Metal1, Metal5 and TopMetal1 wires, and
# nothing lies on TopMetal2.
set layer_faults {}
if {$max_signal_layer ne "Metal5"} { lappend layer_faults "signal layers end at $max_signal_layer" }
set channel [open $def]
set section ""
foreach line [split [read $channel] \n] {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} continue
    if {[string match "END *NETS*" $line]} { set section ""; continue }
    foreach layer [regexp -all -inline {TopMetal[12]} $line] {
        if {$section eq "NETS" || ($section eq "SPECIALNETS" && $layer eq "TopMetal2")} {
            lappend layer_faults "$section wire on $layer"
        }
    }
}
close $channel
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal5 TopMetal1}} { lappend layer_faults "[$net getName] strap on $layer" }
        }
    }
}
judge routing_layers [expr {![llength $layer_faults]}] "signals to $max_signal_layer, [llength $layer_faults] faults [lrange $layer_faults 0 4]"

# INDEX AND READ REGISTERS
# The magnitude register lies within about 400 um of all four address pin
# groups, and each read register within 100 um of its DOUT pin.
proc pin_centre {inst pin} {
    set iterm [$inst findITerm $pin]
    lassign [lindex [$iterm getGeometries] 0] layer rect
    list [um [expr {([$rect xMin] + [$rect xMax]) / 2}]] [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}
proc address_group {inst} {
    set xs 0.0
    set ys 0.0
    for {set bit 0} {$bit < 9} {incr bit} {
        lassign [pin_centre $inst A_ADDR\[$bit\]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [expr {$xs / 9}] [expr {$ys / 9}]
}
set magnitude [lmap inst [$block getInsts] { if {![matches $magnitude_register [$inst getName]]} continue; set inst }]
set worst 0.0
foreach flop $magnitude {
    lassign [centre $flop] fx fy
    foreach table $tables {
        lassign [address_group $table] ax ay
        set worst [expr {max($worst, hypot($fx - $ax, $fy - $ay))}]
    }
}
judge index_registers [expr {[llength $magnitude] >= 9 && $worst <= $index_reach}] \
    [format "%d magnitude flops, farthest address pin group %.0f um, limit %.0f um" [llength $magnitude] $worst $index_reach]

set worst 0.0
set count 0
foreach inst [$block getInsts] {
    if {![regexp {g_term\\?\[(\d+)\\?\]\.u_table\.gain\\?\[(\d+)\\?\]} [$inst getName] -> term bit]} continue
    set table [lindex [lmap t $tables { if {![string match "*g_term?$term?.*" [plain [$t getName]]]} continue; set t }] 0]
    lassign [centre $inst] fx fy
    lassign [pin_centre $table A_DOUT\[$bit\]] px py
    set worst [expr {max($worst, hypot($fx - $px, $fy - $py))}]
    incr count
}
judge read_registers [expr {$count >= [llength $tables] * 28 && $worst <= $read_reach}] \
    [format "%d read flops, farthest %.0f um from its DOUT pin, limit %.0f um" $count $worst $read_reach]

# SCAN CHAINS
# Each chain is traced in the layout from its scan input to its scan output:
# every scan flop once, one clock a chain, scan_en on every enable, and no
# chain ending on the first stage of a synchronizer.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    expr {$driver eq "NULL" ? "" : [$driver getInst]}
}
proc through_buffers {net} {
    for {set depth 0} {$depth < 400} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set source [driver_of $net]
        if {$source eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : ""}]
        }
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

# The flops whose outputs reach the data pin of this one through gates.
proc flops_before {flop} {
    set found {}
    set seen {}
    set pending [list [[$flop findITerm D] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
            foreach term [$inst getITerms] { if {[$term isInputSignal]} { lappend pending [$term getNet] } }
        }
    }
    return $found
}

set chains {}
if {[file readable $chain_file]} {
    set channel [open $chain_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> index clock scan_in scan_out length]} {
            dict set chains $index [dict create clock $clock in $scan_in out $scan_out flops {}]
        } elseif {[string trim $line] ne "" && ![string match #* $line]} {
            dict with chains $index { lappend flops [string trim $line] }
        }
    }
    close $channel
}
set names {}
foreach inst [$block getInsts] { dict set names [plain [$inst getName]] $inst }
set expected {}
foreach {clock count} $scan_chains { for {set i 0} {$i < $count} {incr i} { lappend expected $clock } }
set chain_faults {}
set stitched {}
if {[lmap {index chain} $chains {dict get $chain clock}] ne $expected} {
    lappend chain_faults "clocks [lmap {index chain} $chains {dict get $chain clock}], planned $expected"
}
dict for {index chain} $chains {
    set flops [lmap name [dict get $chain flops] {
        if {![dict exists $names $name]} { lappend chain_faults "$name missing"; continue }
        dict get $names $name
    }]
    set previous "port:[dict get $chain in]"
    foreach flop $flops {
        if {[dict exists $stitched $flop]} { lappend chain_faults "[plain [$flop getName]] on two chains" }
        dict set stitched $flop $index
        if {[through_buffers [[$flop findITerm SCD] getNet]] ne $previous} {
            lappend chain_faults "chain $index broken at [plain [$flop getName]]"
        }
        set clock [through_buffers [[$flop findITerm CLK] getNet]]
        if {$clock ne "port:[dict get $chain clock]"} { lappend chain_faults "[plain [$flop getName]] clocked from $clock" }
        if {[through_buffers [[$flop findITerm SCE] getNet]] ne "port:$scan_enable_port"} {
            lappend chain_faults "[plain [$flop getName]] enable not from $scan_enable_port"
        }
        set previous $flop
    }
    set out_source [through_buffers [[$block findBTerm [dict get $chain out]] getNet]]
    set last [lindex $flops end]
    if {$out_source ne $last} { lappend chain_faults "chain $index does not end at [dict get $chain out]" }
    set own_clock [through_buffers [[$last findITerm CLK] getNet]]
    foreach source [flops_before $last] {
        if {[through_buffers [[$source findITerm CLK] getNet]] ne $own_clock} {
            lappend chain_faults "chain $index ends on a first stage, [plain [$last getName]]"
            break
        }
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $stitched $inst]} { incr loose }
}
if {$loose} { lappend chain_faults "$loose scan flops on no chain" }
judge scan_chains [expr {[dict size $chains] && ![llength $chain_faults]}] \
    "[dict size $chains] chains, [dict size $stitched] flops, [llength $chain_faults] faults [lrange $chain_faults 0 4]"

puts "$passed passed, [llength $faults] failed"
exit [expr {[llength $faults] ? 1 : 0}]
