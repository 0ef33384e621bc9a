proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# Settings name instances without the escapes of bus brackets.
proc matches {patterns name} {
    set name [string map {\\ ""} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc plain_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
        && [$master findMTerm SCD] eq "NULL"}
}

# The cell or port that drives a net, seen through buffers and inverters.
proc source_of {net} {
    for {set depth 0} {$depth < 400 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [lindex $bterms 0] : ""}]
        }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set term
        }]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [llength $inputs] != 1} { return $inst }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# The net behind a port's own buffer, where the logic of the block starts.
proc inner_net {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return $net }
    set inst [[lindex $iterms 0] getInst]
    set others [lmap term [$inst getITerms] {
        if {$term eq [lindex $iterms 0] || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
        set term
    }]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [llength $others] != 1} { return $net }
    [lindex $others 0] getNet
}

# The nets at the roots of the reset and scan enable trees that reach more than
# the given number of flops, behind any port buffer.
proc control_nets {least} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {RESET_B SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
            set root [source_of [$iterm getNet]]
            if {$root ne ""} { dict incr loads $root }
        }
    }
    set nets {}
    set block [ord::get_db_block]
    dict for {root count} $loads {
        if {$count <= $least} continue
        if {[$block findBTerm [$root getName]] eq $root} {
            lappend nets [inner_net $root]
        } else {
            foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] } }
        }
    }
    return $nets
}

# TOOL OPTIONS
# Options that only the place-and-route tool in use knows come from its hook
# file in tools/, as a dict of command and options.
proc tool_options {command} {
    if {![info exists ::tool_options] || ![dict exists $::tool_options $command]} { return {} }
    uplevel #0 [list subst [dict get $::tool_options $command]]
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# LIBERTY AT THE SLOW CORNER
proc read_views {} {
    global platform sram_views table_master capture_master corner
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty $sram_views/lib/${table_master}_$corner.lib
    read_liberty $sram_views/lib/${capture_master}_$corner.lib
}

# LIBERTY AT BOTH CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the fast
# corner in one session.
proc read_corner_views {} {
    global platform sram_views table_master capture_master corner fast_corner sram_fast_corner
    define_corners slow fast
    foreach scene {slow fast} cells [list $corner $fast_corner] srams [list $corner $sram_fast_corner] {
        read_liberty -corner $scene $platform/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $scene $sram_views/lib/${table_master}_$srams.lib
        read_liberty -corner $scene $sram_views/lib/${capture_master}_$srams.lib
    }
}

# CONSTRAINTS
# The scan enable is left free in the flow so that its buffer tree is built and
# the shift paths are timed; sign-off holds it in its own modes.
proc read_constraints {sdc} {
    global platform derate dont_use scan_enable_port
    tee -variable ::sdc_messages [list read_sdc $sdc]
    set unmatched {}
    foreach line [split $::sdc_messages \n] {
        if {[regexp {WARNING STA-\d+.*(not found|does nothing)} $line]} { lappend unmatched $line }
    }
    if {[llength $unmatched]} {
        fail "constraints that match nothing in $sdc:\n[join $unmatched \n]"
    }
    unset_case_analysis [get_ports $scan_enable_port]
    set_timing_derate -early [expr {1.0 - $derate}]
    set_timing_derate -late [expr {1.0 + $derate}]
    source $platform/setRC.tcl
    # A grade may have its wire estimates follow the extraction rules that
    # the routed stages extract with, where the tool in use can do so.
    if {[info exists ::estimate_from_extraction] && [llength [info procs estimates_from_rules]]} {
        estimates_from_rules $::extraction_rules
    }
    set_dont_use $dont_use
}

# Scan data pins count as unconstrained until the chains are stitched, so the
# stages before placement pass over the open ones.
proc check_endpoints {{unstitched 0}} {
    tee -variable ::setup_report { check_setup -verbose -unconstrained_endpoints }
    set open {}
    foreach line [split $::setup_report \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning:* $pin] || [regexp {^\[(INFO|WARNING) } $pin]} continue
        if {$unstitched && [string match */SCD $pin] && [[get_pins $pin] net] eq "NULL"} continue
        lappend open $pin
    }
    if {[llength $open]} {
        fail "[llength $open] unconstrained endpoints, first [lrange $open 0 9]"
    }
    puts "endpoints: every endpoint constrained"
}

# MACROS
# The floorplan keeps the notch, in database units, as a property of the block.
proc notch_box {} {
    [odb::dbStringProperty_find [ord::get_db_block] notch] getValue
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set notch [notch_box]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        set bbox [$inst getBBox]
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        lassign $box x0 y0 x1 y1
        lassign $core_box cx0 cy0 cx1 cy1
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend faults "$name leaves the core"
        }
        if {[boxes_overlap $box $notch]} {
            lappend faults "$name reaches into the notch"
        }
        if {$x0 % 5 || $y0 % 5} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[boxes_overlap $box $other_box]} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name $box
    }
    if {![llength $boxes]} { lappend faults "no macro found" }
    if {[llength $faults]} { fail "illegal macros:\n[join $faults \n]" }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# SUPPLIES
# Before placement the grid is checked as drawn; after it, every cell must reach it.
proc check_supplies {{grid none}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] unconnected supply pins, first [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        set report $::env(PNR_DIR)/$net.grid.rpt
        switch $grid {
            none { continue }
            floorplan { set status [catch { check_power_grid -net $net -floorplanning -error_file $report } result] }
            placed { set status [catch { check_power_grid -net $net -error_file $report } result] }
        }
        if {$status} { fail "supply $net is not joined: $result" }
    }
    if {$grid ne "none"} { check_macro_supplies }
    puts "supplies: every supply pin connected"
}

# The grid check sees wires only, so each Metal4 supply port of an SRAM must
# also hold a via up to the Metal5 straps of its net.
proc check_macro_supplies {} {
    set block [ord::get_db_block]
    set landings {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal4"} continue
                dict lappend landings $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set dry {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [[$iterm getNet] getName]
            set vias [expr {[dict exists $landings $net] ? [dict get $landings $net] : {}}]
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ne "Metal4"} continue
                set port [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                set landed 0
                foreach via $vias {
                    if {[boxes_overlap $port $via]} { set landed 1; break }
                }
                if {!$landed} { lappend dry "[$inst getName]/[[$iterm getMTerm] getName] at [lmap v $port {um $v}]" }
            }
        }
    }
    if {[llength $dry]} {
        fail "[llength $dry] SRAM supply ports without a via, first [lrange $dry 0 4]"
    }
}

# STAGES AFTER THE CLOCK TREE
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read with clock_tree_built set.
proc open_stage {stage} {
    global min_signal_layer max_signal_layer
    read_db $::env(PNR_DIR)/$stage.odb
    read_corner_views
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# ROUTER MARKERS
# A port on the notch's edges touches the notch, which the router takes for an
# obstruction. Those markers are counted apart, and any other one fails the
# stage.
proc check_markers {report} {
    set notch [notch_box]
    set markers 0
    set at_notch 0
    set others {}
    if {[file exists $report]} {
        set channel [open $report]
        set sources ""
        foreach line [split [read $channel] \n] {
            regexp {srcs:(.*)} $line -> sources
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
            incr markers
            lassign [lmap value $notch {um $value}] notch_x notch_y
            set port [regexp {net:(tx_out_\S+) obstruction:\s*$} $sources]
            set on_edge [expr {(abs($x0 - $notch_x) < 0.01 && abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y)
                || (abs($y0 - $notch_y) < 0.01 && abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x)}]
            if {$port && $on_edge} {
                incr at_notch
            } else {
                lappend others [string trim $sources]
            }
        }
        close $channel
    }
    puts "drc: $markers router markers, $at_notch of them where a port meets the notch"
    if {[llength $others]} { fail "[llength $others] router markers, first [lrange $others 0 4]" }
}

# VIA RESISTANCE
# The platform's wire estimates set the vias to a few milliohms in the
# database, and extraction reads them from there. Sign-off takes the kit's
# values from the technology LEF (20 ohm a cut up to Via4), so they are put
# back before each extraction.
proc set_kit_via_resistance {} {
    global platform
    set tech [ord::get_db_tech]
    set channel [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set count 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\S} $line]} { set layer "" }
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer [$tech findLayer $name] }
        if {$layer eq "" || $layer eq "NULL" || [$layer getType] ne "CUT"} continue
        if {[regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
            incr count
        }
    }
    close $channel
    if {$count < 5} { fail "only $count cut layers with a resistance in the technology LEF" }
}

# PARASITICS OF THE SIGN-OFF CORNERS
# The routed wires are extracted once at nominal RC. The slow and fast corners
# take that extraction with its capacitance scaled to maximum and minimum RC,
# as sign-off derives them, so that repair and reports see the delays that
# sign-off times.
proc extract_corners {base} {
    global extraction_rules corner_capacitance
    set_kit_via_resistance
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $base.spef
    set channel [open $base.spef]
    set text [read $channel]
    close $channel
    foreach scene {slow fast} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_capacitance $scene] PF"]
        if {$scaled eq $text} { fail "no capacitance unit line in $base.spef" }
        set channel [open ${base}_$scene.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    read_corner_parasitics $base
}

proc read_corner_parasitics {base} {
    foreach scene {slow fast} {
        read_spef -corner $scene ${base}_$scene.spef
    }
}

# SPARES IN REGIONS
# The legalizer keeps cells of no group out of a region. Where a grade lists
# regions in spare_regions, a spare cell set down inside one joins its group,
# so that the region's own cells keep a spare group in reach.
proc join_spare_region {inst} {
    if {![info exists ::spare_regions]} return
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    foreach name $::spare_regions {
        set region [$block findRegion $name]
        set group [$block findGroup $name]
        if {$region eq "NULL" || $group eq "NULL"} { fail "no region $name for the spare cells" }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# PLANNED CLOCK OFFSET
# Each SRAM clock pin is held within the accepted window of its planned
# offset ahead of the mean arrival of the registers of its clock, or within
# 0.1 ns of the plan where the settings give no window.
proc offset_window {} {
    global macro_clock_offset
    if {[info exists ::macro_clock_window]} { return $::macro_clock_window }
    list [expr {$macro_clock_offset - 0.1}] [expr {$macro_clock_offset + 0.1}]
}
proc check_macro_clock_offset {scene} {
    global macro_clock_offset
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *slgcp* $master] || [string match RM_* $master]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e9} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { fail "no register arrival of clk" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offsets {}
    set off_plan {}
    foreach inst [get_cells -hierarchical * -filter "ref_name=~RM_*"] {
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
            set offset [expr {$mean - [get_property $pin arrival_max_rise]}]
            lappend offsets $offset
            lassign [offset_window] low high
            if {$offset < $low || $offset > $high} { lappend off_plan "[get_full_name $pin] [format %.3f $offset]" }
        }
    }
    puts [format "trees: %d SRAM clock pins %.3f to %.3f ns ahead of the mean register arrival %.3f ns at %s, planned %.2f" \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $scene $macro_clock_offset]
    if {[llength $off_plan]} { fail "SRAM clock pins outside the window [offset_window] of the planned offset: $off_plan" }
}

proc report_stage {stage} {
    set reports $::env(PNR_DIR)/reports
    file mkdir $reports
    foreach scene {slow fast} {
        report_checks -path_delay max -corner $scene -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_$scene.rpt
        report_checks -path_delay min -corner $scene -group_path_count 20 -format full_clock_expanded \
            -digits 3 > $reports/${stage}_hold_$scene.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    set channel [open $reports/${stage}_limits.rpt]
    set violators [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
    puts "limits: $violators pins over the slew, capacitance or fanout limits"
    report_clock_latency -digits 3 > $reports/${stage}_latency.rpt
    puts [format "setup: worst %.3f ns at slow, %.3f ns at fast, total %.3f ns" [worst_slack -max -corner slow] \
        [worst_slack -max -corner fast] [total_negative_slack -max]]
    puts [format "hold: worst %.3f ns at slow, %.3f ns at fast, total %.3f ns" [worst_slack -min -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min]]
    set cell_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
    puts [format "area: %d cells, %.0f um2 of standard cells" $cells $cell_area]
    return $violators
}

proc save_stage {stage} {
    set dir $::env(PNR_DIR)
    write_db $dir/$stage.odb
    write_verilog $dir/$stage.v
    write_def $dir/$stage.def
}
