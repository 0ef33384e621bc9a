source flow/settings.tcl
source flow/common.tcl
source flow/stepping.tcl

set_thread_count $::env(ECO_THREADS)
set prefix $::env(ECO_PREFIX)
open_stage final
read_corner_parasitics $::env(PNR_DIR)/final

set ::env(PNR_DIR) $::env(ECO_DIR)
set reports $::env(ECO_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set used {}
set changed {}

# Small groups farther than this from a gate's pins are not taken.
set stepping_reach 250.0

# Nearest free small-group spare of the masters to the anchors' centre, as a
# list of the instance and its distance.
proc nearest {masters anchors} {
    set xs 0
    set ys 0
    foreach inst $anchors {
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
    }
    set x [expr {$xs / [llength $anchors]}]
    set y [expr {$ys / [llength $anchors]}]
    set best ""
    set gap inf
    foreach inst [[ord::get_db_block] getInsts] {
        set master [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
        if {$master ni $masters} continue
        if {![regexp "^(spare_\\d+)_${master}_\\d+\$" [$inst getName] -> group]} continue
        if {[$inst getName] in $::used || ![tied_spare $inst $group]} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $gap} {
            set gap $distance
            set best $inst
        }
    }
    list $best $gap
}

proc take_spare {inst gap} {
    lappend ::used [$inst getName]
    $inst setDoNotTouch 0
    puts [format "eco: %s at %.0f um from its pins" [$inst getName] [um $gap]]
    return $inst
}

proc pick {masters anchors} {
    global stepping_reach
    lassign [nearest $masters $anchors] best gap
    if {$best eq ""} { fail "no free small-group [join $masters /]" }
    if {[um $gap] > $stepping_reach} { fail "the nearest free [join $masters /] lies [um $gap] um from its pins" }
    take_spare $best $gap
}

# An inverter, or where none lies within reach a NAND or NOR with both
# inputs on the signal. The inputs to connect are returned after the cell.
proc pick_inverter {anchors} {
    global stepping_reach
    lassign [nearest {inv_1} $anchors] best gap
    if {$best ne "" && [um $gap] <= $stepping_reach} { return [list [take_spare $best $gap] A] }
    lassign [nearest {nand2_1 nor2_1} $anchors] best gap
    if {$best eq ""} { fail "no free small-group inv_1/nand2_1/nor2_1" }
    if {[um $gap] > $stepping_reach} { fail "the nearest free inv_1/nand2_1/nor2_1 lies [um $gap] um from its pins" }
    list [take_spare $best $gap] {A B}
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "[$net getName] has no driving cell" }
    $driver getInst
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc registers_of_names {names} {
    lsort [lmap name $names { string map {\\ ""} [[register_named $name] getName] }]
}

proc changed {inst reason} {
    dict set ::changed [string map {\\ ""} [$inst getName]] $reason
}

index_registers

# STORAGE AND RESET ROOT
set storage [lmap inst [$block getInsts] {
    if {![regexp {^u_fb_fifo\.g_entry\[\d\]\.entry\[\d+\]} [string map {\\ ""} [$inst getName]]]
        || [combinational $inst]} continue
    set inst
}]
if {[llength $storage] != 264} { fail "[llength $storage] FIFO storage flops, not 8 x 33" }
set storage_pins [dict create]
foreach inst $storage { dict set storage_pins [$inst findITerm RESET_B] 1 }

# The feedback reset leaves the synchronizer through the test-mode select,
# whose output is fb_side_rst_n ahead of its buffer tree.
set fb_stage [register_named {u_fb_reset.stages[1]}]
proc through_reset_buffers {net} {
    while 1 {
        set inst [driver_of $net]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}
set reset_root [through_reset_buffers [[[lindex $storage 0] findITerm RESET_B] getNet]]
set select [driver_of $reset_root]
if {![string match sg13g2_mux2_* [[$select getMaster] getName]]} { fail "fb_side_rst_n comes from [$select getName]" }
set stage_net [through_reset_buffers [[$select findITerm A0] getNet]]
if {[driver_of $stage_net] ne $fb_stage} { fail "the reset select does not take u_fb_reset.stages\[1\] in function mode" }
puts "eco: fb_side_rst_n is [$reset_root getName] at [$select getName]"

# RESET BUFFERS OF THE STORAGE
# A buffer whose loads are all storage reset pins, or buffers of that kind,
# feeds only the storage. The highest such buffers take the constant on
# their inputs, and a storage pin on a net that also feeds other loads takes
# it directly.
proc storage_only {inst} {
    global storage_memo storage_pins
    if {[info exists storage_memo($inst)]} { return $storage_memo($inst) }
    set only [string match sg13g2_buf_* [[$inst getMaster] getName]]
    if {$only} {
        foreach iterm [input_loads [output_net $inst]] {
            if {[dict exists $storage_pins $iterm]} continue
            if {[[$iterm getMTerm] getName] eq "A" && [storage_only [$iterm getInst]]} continue
            set only 0
        }
    }
    set storage_memo($inst) $only
}

set constant_loads {}
foreach inst $storage {
    set pin [$inst findITerm RESET_B]
    set top [driver_of [$pin getNet]]
    if {![storage_only $top]} {
        lappend constant_loads $pin
        changed $inst "RESET_B moved from a reset net with other loads to the constant"
        continue
    }
    while {[storage_only [driver_of [[$top findITerm A] getNet]]]} {
        set top [driver_of [[$top findITerm A] getNet]]
    }
    set buffer_pin [$top findITerm A]
    if {$buffer_pin ni $constant_loads} {
        lappend constant_loads $buffer_pin
        changed $top "reset buffer that feeds only storage flops, input moved to the constant"
    }
}
puts "eco: [llength $constant_loads] loads take the constant"

# ENTRY GATES
# fb_side_rst_n falls with fb_rst_n, and the earliest write-side register
# clears 0.45 ns after the select at the slow corner, so the enables take
# fb_rst_n at the port, beside its input buffer. The decode of three entries also feeds the
# write pointer's logic, and the small groups hold no AND gate, so each
# enable passes an inverter and a NOR with the complement of the reset. The
# NORs are taken nearest the gates, and two inverters of the reset serve
# four NORs each, grouped by place.
set pin_net [[$select findITerm A1] getNet]
set pin_buffer [driver_of $pin_net]
set pin_source [[$pin_buffer findITerm A] getNet]
if {![string match sg13g2_buf_* [[$pin_buffer getMaster] getName]]
    || [lmap bterm [$pin_source getBTerms] { $bterm getName }] ne "fb_rst_n"} {
    fail "the reset select does not take fb_rst_n through one buffer in test mode"
}
puts "eco: fb_rst_n is [$pin_net getName] after [$pin_buffer getName]"

set entry_gates [lmap inst [$block getInsts] {
    if {![regexp {^u_fb_fifo\.g_entry\[\d\]\.u_gate\.u_cell$} [string map {\\ ""} [$inst getName]]]} continue
    set inst
}]
if {[llength $entry_gates] != 8} { fail "[llength $entry_gates] entry clock gates" }
set entry_gates [lsort -command {apply {{a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }}} $entry_gates]
set enables [lmap inst $entry_gates { [$inst findITerm GATE] getNet }]

# TIMING BEFORE THE EDIT
report_through $enables $reports before before

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set nors [lmap inst $entry_gates { pick {nor2_1} [list $inst] }]
set by_place [lsort -command {apply {{a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }}} $nors]
set gated_nets {}
foreach half [list [lrange $by_place 0 3] [lrange $by_place 4 7]] index {0 1} {
    set reset_low [new_net ${prefix}_fb_reset_low_$index]
    set inverter [pick {inv_1} $half]
    attach $inverter A $pin_source
    attach $inverter Y $reset_low
    foreach nor $half { attach $nor B $reset_low }
    lappend gated_nets $reset_low
}
foreach inst $entry_gates enable $enables nor $nors {
    regexp {g_entry\\?\[(\d)\\?\]} [$inst getName] -> entry
    set enable_low [new_net ${prefix}_entry_${entry}_enable_low]
    lassign [pick_inverter [list $nor [driver_of $enable]]] inverter inputs
    foreach pin $inputs { attach $inverter $pin $enable }
    attach $inverter Y $enable_low
    set gated [new_net ${prefix}_entry_${entry}_enable]
    attach $nor A $enable_low
    attach $nor Y $gated
    attach $inst GATE $gated
    changed $inst "enable taken through the reset gate"
    lappend gated_nets $enable_low $gated
}

# CONSTANT
# A spare gate whose inputs stay on its group's tie cell drives a one. The
# loads are taken in bands across the FIFO, eight at most to a driver.
set band [dbu 40.0]
set ordered [lsort -integer -index 0 [lmap iterm $constant_loads {
    lassign [centre [$iterm getInst]] x y
    set row [expr {$y / $band}]
    list [expr {$row * 100000000 + ($row % 2 ? -$x : $x)}] $iterm
}]]
set fanout $spare_tie_fanout
set chunks {}
for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    lappend chunks [lmap entry [lrange $ordered $first [expr {$first + $fanout - 1}]] { lindex $entry 1 }]
}
set index 0
set constant_nets {}
foreach chunk $chunks {
    set driver [pick {inv_1 nand2_1 nor2_1} [lmap iterm $chunk { $iterm getInst }]]
    set net [new_net ${prefix}_storage_set_$index]
    attach $driver Y $net
    foreach iterm $chunk { attach [$iterm getInst] [[$iterm getMTerm] getName] $net }
    lappend constant_nets $net
    incr index
}
puts "eco: [llength $constant_nets] constant nets for [llength $constant_loads] loads"

list_taken $::env(ECO_DIR)/stepping_spares.txt
file copy -force $::env(ECO_DIR)/stepping_spares.txt $::env(ECO_DIR)/consumed_spares.txt
foreach name $used { changed [$block findInst $name] "spare cell taken by the stepping" }

set channel [open $::env(ECO_DIR)/changed_instances.txt w]
dict for {name reason} $changed { puts $channel "$name\t$reason" }
close $channel
set channel [open $::env(ECO_DIR)/rerouted_nets.txt w]
puts $channel [join [lsort -dictionary [lmap net $touched { $net getName }]] \n]
close $channel

# ROUTING AND CHECKS
set faults [route_and_check $reports]
report_through $gated_nets $reports after changed
foreach net $constant_nets {
    puts [format "constant: %s from %s, %d loads" [$net getName] [[driver_of $net] getName] [llength [input_loads $net]]]
}
save_stage final
stop_on_faults {*}$faults
