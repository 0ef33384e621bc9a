#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: check_feeds.tcl SIGNOFF_CONFIG FEEDS_FROM_THE_GRID"
    exit 2
}
lassign $argv config_file grid_file

proc fail {text} {
    puts "CHECK_FEEDS FAIL: $text"
    exit 1
}

# The feed points of each supply net, from the [power] table of a TOML file.
proc feeds_of {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set table ""
    set net ""
    set feeds [dict create]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^\[([^\]]+)\]$} $line -> table]} continue
        if {$table ne "power"} continue
        if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net]} continue
        if {$net ne "" && [regexp {^\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\],?$} $line -> layer x y]} {
            dict lappend feeds $net [format "%s %.3f %.3f" $layer $x $y]
        } elseif {$line eq "\]"} {
            set net ""
        }
    }
    return $feeds
}

set listed [feeds_of $config_file]
set drawn [feeds_of $grid_file]
if {![dict size $drawn]} { fail "$grid_file holds no feed point" }
set faults 0
foreach net [lsort -unique [concat [dict keys $listed] [dict keys $drawn]]] {
    set want [expr {[dict exists $drawn $net] ? [lsort -unique [dict get $drawn $net]] : {}}]
    set have [expr {[dict exists $listed $net] ? [lsort -unique [dict get $listed $net]] : {}}]
    set missing [lmap point $want { if {$point in $have} continue; set point }]
    set extra [lmap point $have { if {$point in $want} continue; set point }]
    if {[llength $missing] || [llength $extra]} {
        puts "CHECK_FEEDS FAIL: $net has [llength $have] feed points in $config_file and [llength $want] on the grid,\
            [llength $missing] missing (first [lrange $missing 0 2]), [llength $extra] not on the grid (first [lrange $extra 0 2])"
        incr faults
    } else {
        puts "CHECK_FEEDS PASS: $net has the [llength $want] feed points of the grid"
    }
}
exit [expr {$faults ? 1 : 0}]
