source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(VIEW_THREADS)
set view $::env(VIEW)
read_db $::env(DATABASE)

# The abstract's macro and the model's cell take the block's name, which must
# be the cell that the files are named after.
set cell $::env(CELL)
set block_name [[ord::get_db_block] getName]
if {$block_name ne $cell} { fail "$::env(DATABASE) holds $block_name, not $cell" }

# TIMING MODEL
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output. The constraints are the mode's hand-off ones without
# their driving cell, which the model would otherwise count into every arc.
if {$view eq "model"} {
    set view_corner $::env(CORNER)
    set srams [expr {$view_corner eq $fast_corner ? $sram_fast_corner : $view_corner}]
    read_liberty $platform/lib/sg13g2_stdcell_$view_corner.lib
    read_liberty $sram_views/lib/${table_master}_$srams.lib
    read_liberty $sram_views/lib/${capture_master}_$srams.lib
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set name [file rootname [file tail $::env(LIBERTY)]]
    puts [format "model %s %s: setup %.3f ns, hold %.3f ns inside the block" $::env(MODE) $view_corner \
        [worst_slack -max] [worst_slack -min]]
    write_timing_model -library_name $name $::env(LIBERTY)
    exit
}
if {$view ne "lef"} { fail "VIEW is model or lef, not $view" }

# ABSTRACT
# The writer's own obstructions close the notch on every layer and cover
# TopMetal2, which belongs to the chip. They are replaced by the L itself on
# every layer up to the top signal layer, and on the overlap layer, so that
# the notch stays free for the neighbour.
set lef $::env(LEF)
write_abstract_lef $lef.raw
set channel [open $lef.raw]
set text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} { fail "no obstruction section in the written abstract" }

# L OUTLINE
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}] x0 y0 x1 y1
lassign [lmap value [notch_box] {um $value}] notch_x0 notch_y0 notch_x1 notch_y1
if {$notch_x1 != $x1 || $notch_y1 != $y1} { fail "the notch is not at the north-east corner" }
set outline [list [list $x0 $y0 $x1 $notch_y0] [list $x0 $notch_y0 $notch_x0 $y1]]

# OBSTRUCTIONS
set tech [ord::get_db_tech]
set names [lmap layer [$tech getLayers] {$layer getName}]
set layers {}
foreach name [lrange $names [lsearch $names Metal1] [lsearch $names $max_signal_layer]] {
    if {[[$tech findLayer $name] getType] in {ROUTING CUT}} { lappend layers $name }
}
set obstructions "\n  OBS\n"
foreach name [list OVERLAP {*}$layers] {
    append obstructions "    LAYER $name ;\n"
    foreach box $outline { append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$box] }
}

# TOPMETAL1
# The supply straps are the block's power pins. Any TopMetal1 shape that no pin
# of its own net covers is kept as an obstruction.
set top [$tech findLayer TopMetal1]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top} { dict lappend pin_boxes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
set uncovered {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set own [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {$top ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
            } elseif {[$box getTechLayer] ne $top} continue
            set covered 0
            foreach pin $own {
                lassign $pin px0 py0 px1 py1
                if {[$box xMin] >= $px0 && [$box yMin] >= $py0 && [$box xMax] <= $px1 && [$box yMax] <= $py1} { set covered 1; break }
            }
            if {!$covered} { lappend uncovered [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] }
        }
    }
}
if {[llength $uncovered]} {
    append obstructions "    LAYER TopMetal1 ;\n"
    foreach box $uncovered { append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$box] }
}

# WRITE
set channel [open $lef w]
puts -nonewline $channel "[string range $text 0 $obs_start-1]$obstructions[string range $text $obs_end+1 end]"
close $channel
file delete $lef.raw
puts [format "abstract: %.2f x %.2f um, notch %.2f x %.2f um, %d pins, obstructions on OVERLAP %s, %d TopMetal1 shapes outside the pins" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$notch_x1 - $notch_x0}] [expr {$notch_y1 - $notch_y0}] \
    [llength [$block getBTerms]] [join $layers " "] [llength $uncovered]]
