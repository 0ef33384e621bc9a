source flow/settings.tcl
source flow/common.tcl
source flow/stepping.tcl

set_thread_count $::env(ECO_THREADS)
open_stage final
read_corner_parasitics $::env(PNR_DIR)/final

set ::env(PNR_DIR) $::env(ECO_DIR)
set reports $::env(ECO_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set used {}

# Small groups farther than this from a gate's pins are not taken.
set stepping_reach 250.0

# SMALL-GROUP SPARES
# The nearest free cell of a master among the small groups, measured from the
# middle of the cells that the new gate will connect.
proc pick {master anchors} {
    global stepping_reach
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
        if {![regexp "^(spare_\\d+)_[regsub {^sg13g2_} $master ""]_\\d+\$" [$inst getName] -> group]} continue
        if {[$inst getName] in $::used || ![tied_spare $inst $group]} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $gap} {
            set gap $distance
            set best $inst
        }
    }
    if {$best eq ""} { fail "no free small-group $master" }
    if {[um $gap] > $stepping_reach} { fail "the nearest free $master lies [um $gap] um from its pins" }
    lappend ::used [$best getName]
    $best setDoNotTouch 0
    puts [format "eco: %s at %.0f um from its pins" [$best getName] [um $gap]]
    return $best
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "[$net getName] has no driving cell" }
    $driver getInst
}

# A gate from the small groups, taken nearest to the cells that drive its
# inputs and those that it drives.
proc gate {master output inputs {loads {}}} {
    set anchors [concat [lmap {pin net} $inputs { driver_of $net }] $loads]
    set inst [pick $master $anchors]
    foreach {pin net} $inputs { attach $inst $pin $net }
    attach $inst [expr {[regexp {^sg13g2_(and|or)\d} $master] ? "X" : "Y"}] $output
    return $inst
}

proc registers_of_names {names} {
    lsort [lmap name $names { string map {\\ ""} [[register_named $name] getName] }]
}

index_registers

# SWAP DECODE
# The bank register toggles through an XOR of itself with the SWAP condition,
# and the register of bypass loads an OR of its own value with that same
# condition. The condition is the one net that both gates take besides the
# registers themselves. Synthesis shares it with other commands' decode, so
# its cone is wider than the SWAP decode, and the equivalence proof
# confirms the choice.
set bank_register [register_named u_packet.bank]
set bank [[$bank_register findITerm Q] getNet]
set bank_next [[$bank_register findITerm D] getNet]
set toggle [driver_of $bank_next]
if {![string match sg13g2_xor2_* [[$toggle getMaster] getName]]} { fail "the bank register is not fed by an XOR" }

# bypass resets to 1 and the scan flop resets to 0, so the register holds its
# complement, and its next state is (not bypassed) | swap.
set bypass_register [register_named u_packet.bypass]
if {![string match *_DFFE_PP1P_ [$bypass_register getName]]} { fail "bypass is no longer held inverted" }
set not_bypassed [[$bypass_register findITerm Q] getNet]
set bypass_next [[$bypass_register findITerm D] getNet]
set bypass_gate [driver_of $bypass_next]

proc gate_inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        list [[$iterm getMTerm] getName] [$iterm getNet]
    }
}
set shared {}
foreach entry [gate_inputs $toggle] {
    lassign $entry pin net
    if {$net eq $bank || $net eq $not_bypassed} continue
    foreach other [gate_inputs $bypass_gate] {
        if {[lindex $other 1] eq $net} { lappend shared $entry }
    }
}
if {[llength $shared] != 1} { fail "[llength $shared] nets are shared by the bank and bypass next-state gates" }
lassign [lindex $shared 0] swap_pin swap
puts "eco: SWAP condition is [$swap getName] at [[driver_of $swap] getName], read by [$toggle getName]/$swap_pin"

set inverters [lmap iterm [$not_bypassed getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
}]
if {[llength $inverters] != 1} { fail "[llength $inverters] inverters read the bypass register" }
set bypassed [output_net [lindex $inverters 0]]

# HEADER FIELDS
# The table data register loads the head word bit for bit, so its data
# inputs are head[0] and head[1].
proc head_bit {bit} {
    set net [[[register_named "u_packet.table_data\[$bit\]"] findITerm D] getNet]
    set cone [registers_of_names [list "u_packet.skid\[0\]\[$bit\]" "u_packet.cfg_word\[$bit\]" \
        "u_packet.skid_count\[0\]" "u_packet.skid_count\[1\]"]]
    if {[sources $net] ne $cone} { fail "table_data\[$bit\] does not load head\[$bit\]: [sources $net]" }
    return $net
}
set truncate [head_bit 0]
set enter_bypass [head_bit 1]

# STATUS AND ENVELOPE NETS
set push_status [find_push_status]
set status_register [register_named "u_packet.queue\[1\]\[9\]"]
set status_input [[$status_register findITerm D] getNet]

set table_bypass_register [register_named u_envelope.table_bypass]
if {![string match *_DFF_PP1_ [$table_bypass_register getName]]} { fail "table_bypass is no longer held inverted" }
if {[[$table_bypass_register findITerm D] getNet] ne $not_bypassed} { fail "table_bypass does not load the bypass register" }

set carry [[[register_named "u_envelope.magnitude\[0\]"] findITerm Q] getNet]
set carry_loads [lmap iterm [$carry getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} continue
    set iterm
}]
if {[llength $carry_loads] != 2} { fail "magnitude\[0\] feeds [llength $carry_loads] gates, not the two of the rounding carry" }

# TIMING BEFORE THE EDIT
report_through [list $swap $push_status $carry $not_bypassed $bank_next $bypass_next $status_input] $reports before before
set status_pin [get_pins [$status_register getName]/D]
report_checks -through $push_status -to $status_pin -path_delay max -corner slow \
    -format full_clock_expanded -digits 3 > $reports/before_push_status.rpt

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# STATUS BIT 9
# A0's input for this bit is 0 whenever push_status is high, so
# (push_status & mode) | input replaces the constant of the status word. The
# mode flop's output keeps its scan net, which now also carries the mode.
set mode_register [pick sg13g2_sdfrbpq_1 [list $status_register $bank_register $bypass_register]]
set mode [[$mode_register findITerm Q] getNet]
set status_and [new_net eco_c_status_and]
gate sg13g2_nand2_1 $status_and [list A $push_status B $mode] [list $status_register]
set status_kept [new_net eco_c_status_kept]
gate sg13g2_inv_1 $status_kept [list A $status_input] [list $status_register]
set status_bit [new_net eco_c_status_bit_9]
gate sg13g2_nand2_1 $status_bit [list A $status_and B $status_kept] [list $status_register]
attach $status_register D $status_bit

# ENTER_BYPASS
# The bank toggles on a SWAP with enter_bypass clear. The register of bypass
# holds its complement: it loads 1 on that SWAP, 0 on one that enters bypass,
# and its own value otherwise.
set swap_low [new_net eco_c_swap_low]
gate sg13g2_inv_1 $swap_low [list A $swap] [list $toggle]
set leave [new_net eco_c_leave]
gate sg13g2_nor2_1 $leave [list A $swap_low B $enter_bypass] [list $toggle]
attach $toggle $swap_pin $leave
set not_enter [new_net eco_c_not_enter]
gate sg13g2_nand2_1 $not_enter [list A $swap B $enter_bypass] [list $bypass_register]
set bypass_held [new_net eco_c_bypass_held]
gate sg13g2_nand2_1 $bypass_held [list A $bypass_next B $not_enter] [list $bypass_register]
set bypass_loaded [new_net eco_c_bypass_next]
gate sg13g2_inv_1 $bypass_loaded [list A $bypass_held] [list $bypass_register]
attach $bypass_register D $bypass_loaded

# INDEX MODE
# The mode loads the truncate field on a SWAP that leaves bypass, and holds
# otherwise: mode <= load ? truncate : mode, as NOR(NOR(truncate, !load),
# NOR(mode, load)).
set no_load [new_net eco_c_no_load]
gate sg13g2_nand2_1 $no_load [list A $leave B $bypassed] [list $mode_register]
set load [new_net eco_c_load]
gate sg13g2_inv_1 $load [list A $no_load] [list $mode_register]
set take_field [new_net eco_c_take_field]
gate sg13g2_nor2_1 $take_field [list A $truncate B $no_load] [list $mode_register]
set keep_mode [new_net eco_c_keep_mode]
gate sg13g2_nor2_1 $keep_mode [list A $mode B $load] [list $mode_register]
set mode_next [new_net eco_c_mode_next]
gate sg13g2_nor2_1 $mode_next [list A $take_field B $keep_mode] [list $mode_register]
attach $mode_register D $mode_next

# ROUNDING CARRY
# The mode's complement is made beside the mode register, so that an
# inverter rather than the flop drives the run to the envelope. The carry
# into the rounding increment is gated by it in the rounding group.
set rounding [new_net eco_c_rounding]
gate sg13g2_inv_1 $rounding [list A $mode] [list $mode_register]
lassign [centroid $magnitude_register] x y
set ands [free_spares spare_rounding sg13g2_and2_1 $x $y]
set carry_gate [take ands]
set gated_carry [new_net eco_c_carry_0]
attach $carry_gate A $carry
attach $carry_gate B $rounding
attach $carry_gate X $gated_carry
# B's carry gates are spares and untouchable, and stay so once moved.
foreach iterm $carry_loads {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    attach $inst [[$iterm getMTerm] getName] $gated_carry
    $inst setDoNotTouch 1
}

# BYPASS DELAY
# bypass reaches table_bypass one edge later, so that the first output that
# leaves bypass reads three indices in the new mode. The spare flop holds
# the complement, as the bypass register does.
set delay_register [pick sg13g2_sdfrbpq_1 [list $table_bypass_register $bypass_register]]
attach $delay_register D $not_bypassed
attach $table_bypass_register D [[$delay_register findITerm Q] getNet]

list_taken $::env(ECO_DIR)/stepping_spares.txt
set channel [open $::env(BASE_SPARES)]
set taken [concat [split [string trim [read $channel]] \n] $used]
close $channel
set channel [open $::env(ECO_DIR)/consumed_spares.txt w]
puts $channel [join [lsort -dictionary $taken] \n]
close $channel

set channel [open $::env(ECO_DIR)/rerouted_nets.txt w]
puts $channel [join [lsort -dictionary [lmap net $touched { $net getName }]] \n]
close $channel

# ROUTING AND CHECKS
set faults [route_and_check $reports]
report_through [get_nets eco_c_*] $reports after changed
report_checks -through $push_status -to $status_pin -path_delay max -corner slow \
    -format full_clock_expanded -digits 3 > $reports/after_push_status.rpt
save_stage final
stop_on_faults {*}$faults
