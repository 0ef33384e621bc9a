source flow/settings.tcl
set def $::env(DEF)
set scene $::env(CORNER)

switch $scene {
    slow { set cells $corner; set srams $corner }
    typical { set cells $typical_corner; set srams $typical_corner }
    fast { set cells $fast_corner; set srams $sram_fast_corner }
    default { puts "FAIL  corner: no corner called $scene"; exit 1 }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$table_master.lef
read_lef $sram_views/lef/$capture_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram_views/lib/${table_master}_$srams.lib
read_liberty $sram_views/lib/${capture_master}_$srams.lib
read_def $def
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The wires are extracted from the DEF with the nominal rules, once for all
# corners, and again whenever the DEF is newer. The file has a name of its
# own, so that the layout's own extraction beside the DEF stays as written.
set spef [file rootname $def]_clocks.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef.new
    file rename -force $spef.new $spef
}
read_spef $spef

# The derates widen early and late arrivals apart, so the tree is judged on
# the nominal delay.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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

# ARRIVALS
# Flip-flop clock pins are the sinks of the tree. Clock gates sit early on
# purpose and are passed over. The SRAM clock pins are reported, not judged.
foreach clock {clk fb_clk} {
    set port_loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
    judge ${clock}_tree [expr {$port_loads <= $clock_cluster_size}] "the port drives $port_loads pins, limit $clock_cluster_size"
    set latencies {}
    set macro_latencies {}
    set latest 0.0
    set late_pin ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e9 || [string match *slgcp* $master] || [string match RM_* $master]} continue
        lappend latencies $arrival
        if {$arrival > $latest} {
            set latest $arrival
            set late_pin [get_full_name $pin]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![string match *CLK [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e9 && [get_name [get_property $pin clocks]] eq $clock} {
                lappend macro_latencies $arrival
            }
        }
    }
    if {![llength $latencies]} {
        judge ${clock}_tree 0 "no register clock pin has an arrival from $clock"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$latest - $earliest}]
    judge ${clock}_skew [expr {$skew <= $clock_skew_limit}] \
        [format "%d registers from %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, limit %.3f ns" \
            [llength $latencies] $earliest $latest $mean $skew $clock_skew_limit]
    judge ${clock}_insertion [expr {$latest <= $clock_insertion_limit}] \
        [format "latest %.3f ns at %s, limit %.3f ns" $latest $late_pin $clock_insertion_limit]
    if {[llength $macro_latencies]} {
        puts [format "note  %s reaches %d SRAM clock pins from %.3f to %.3f ns" $clock [llength $macro_latencies] \
            [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }
    # A planned offset ahead of the registers' mean arrival is planned at the
    # slow corner and judged there pin by pin, on the nominal delays that
    # this check reads, within the window that the settings accept, or within
    # 0.1 ns of the plan. The other corners scale it with the buffers' delay,
    # and report it.
    if {[info exists macro_clock_offset] && [llength $macro_latencies]} {
        set offsets [lmap arrival $macro_latencies { expr {$mean - $arrival} }]
        set detail [format "%d SRAM clock pins %.3f to %.3f ns ahead of the registers' mean" \
            [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        if {$scene eq "slow"} {
            if {[info exists macro_clock_window]} {
                lassign $macro_clock_window low high
            } else {
                set low [expr {$macro_clock_offset - 0.1}]
                set high [expr {$macro_clock_offset + 0.1}]
            }
            set off_plan [llength [lmap offset $offsets { if {$offset >= $low && $offset <= $high} continue; set offset }]]
            judge ${clock}_sram_offset [expr {$off_plan == 0}] \
                [format "%s, planned %.2f ns, accepted %.2f to %.2f ns, %d outside" $detail $macro_clock_offset $low $high $off_plan]
        } else {
            puts "note  ${clock}_sram_offset: $detail, planned [format %.2f $macro_clock_offset] ns at the slow corner"
        }
    }
}

puts "$passed passed, [llength $faults] failed at the $scene corner"
exit [expr {[llength $faults] ? 1 : 0}]
