# FEED POINTS
# The chip's TopMetal2 straps run east to west, one VDD and one VSS strap each
# pitch, and feed the block where they cross its own TopMetal1 straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set lines {}
foreach net {VDD VSS} shift [list 0.0 $chip_strap_spacing] {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            for {set y [expr {$chip_strap_offset + $shift}]} {$y < [um [$die yMax]]} \
                {set y [expr {$y + $chip_strap_pitch}]} {
                if {$y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
                    lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} { fail "no feed point on $net" }
    lappend lines "sources.$net = \[\n    [join [lsort -unique -dictionary $points] ",\n    "],\n\]"
    puts "feeds: [llength $points] on $net"
}
set feeds [open $::env(PNR_DIR)/power_sources.toml w]
puts $feeds "\[power\]\n[join $lines \n]"
close $feeds
