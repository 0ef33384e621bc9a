#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: check_mag0.tcl NETLIST \[REGISTER_PATTERN\]"
    exit 2
}
lassign $argv netlist_file register_pattern
if {$register_pattern eq ""} {
    set register_pattern {u_envelope[./]magnitude\[0\]}
}

proc fail {text} {
    puts "CHECK_MAG0 FAIL: $text"
    exit 1
}

# OUTPUT PINS OF THE KIT CELLS
set lef_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set channel [open $lef_file]
set macro ""
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {DIRECTION\s+OUTPUT} $line]} { dict set outputs $macro $pin 1 }
}
close $channel

# NETLIST
set channel [open $netlist_file]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

proc net_name {word} {
    set word [string trim $word]
    if {[string index $word 0] eq "\\"} { set word [string range $word 1 end] }
    return [string trim $word]
}

set drivers [dict create]
set cells [dict create]
set aliases [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+(?:\s+)?)\s*=\s*(.+)$} $statement -> left right]} {
        dict set aliases [net_name $left] [net_name $right]
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance body]} continue
    if {$cell in {module input output inout wire reg}} continue
    set instance [net_name $instance]
    set connections [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        set net [net_name $net]
        dict set connections $pin $net
        if {[dict exists $outputs $cell $pin] && [string index $net 0] ne "\{"} {
            dict set drivers $net [list $instance $pin]
        }
    }
    dict set cells $instance [list $cell $connections]
}
if {![dict size $cells]} { fail "no cell instances read from $netlist_file" }

# MAGNITUDE REGISTER
set found {}
dict for {instance entry} $cells {
    lassign $entry cell connections
    if {[regexp {^sg13g2_s?df} $cell] && [regexp $register_pattern $instance]} {
        lappend found $instance
    }
}
if {[llength $found] == 0} { fail "no flip-flop matches $register_pattern" }
if {[llength $found] > 1} { fail "several flip-flops match $register_pattern: $found" }
set register [lindex $found 0]
lassign [dict get $cells $register] register_cell connections
if {![dict exists $connections D]} { fail "$register ($register_cell) has no D connection" }
if {![dict exists $connections Q] && ![dict exists $connections Q_N]} {
    fail "$register ($register_cell) drives nothing"
}

# DRIVER OF ITS DATA PIN
# Buffers, inverters and delay cells that repair adds are passed over, since
# the square-root step is the first real gate behind them.
set net [dict get $connections D]
set path [list $net]
for {set step 0} {$step < 64} {incr step} {
    while {[dict exists $aliases $net]} {
        set net [dict get $aliases $net]
        lappend path $net
    }
    if {[regexp {^\d*'[bhd]} $net] || $net eq ""} { fail "$register D is constant ($net)" }
    if {![dict exists $drivers $net]} { fail "$register D net $net has no cell driver" }
    lassign [dict get $drivers $net] driver driver_pin
    lassign [dict get $cells $driver] driver_cell driver_connections
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $driver_cell]} break
    set net [dict get $driver_connections A]
    lappend path $net
}
if {[regexp {^sg13g2_(tie|buf|inv|dlygate)} $driver_cell]} {
    fail "$register D is driven by $driver_cell $driver"
}
if {[regexp {^sg13g2_s?df} $driver_cell] || [regexp {^RM_} $driver_cell]} {
    fail "$register D comes straight from $driver_cell $driver, with no logic between"
}
set live 0
dict for {pin input} $driver_connections {
    if {$pin eq $driver_pin} continue
    if {![regexp {^\d*'[bhd]} $input] && $input ne ""} { incr live }
}
if {!$live} { fail "every input of $driver ($driver_cell) is constant" }

puts "CHECK_MAG0 PASS: $register ($register_cell) D is driven by $driver ($driver_cell)"
