source flow/settings.tcl
source flow/common.tcl
source flow/stepping.tcl

# The stepping runs beside other work on three pinned cores.
set_thread_count $::env(ECO_THREADS)
open_stage final

# The stage procedures write where PNR_DIR points, so it is moved to the
# stepping's own folder once A0's database is read.
set ::env(PNR_DIR) $::env(ECO_DIR)
set reports $::env(ECO_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

set used {}
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# INDEX ROUNDING
# index = min(255, magnitude[8:1] + magnitude[0]) as a ripple increment. The
# carry out of the top bit marks the one case that saturates, and it forces
# every bit high. Bit 7 needs no XOR, since its carry in with a set bit is
# that same case.
set magnitude {}
for {set bit 0} {$bit <= 8} {incr bit} {
    lappend magnitude [[[instance "*u_envelope.magnitude?${bit}?*_DFF*"] findITerm Q] getNet]
}
lassign [centroid $magnitude_register] x y
set xors [free_spares spare_rounding sg13g2_xor2_1 $x $y]
set ands [free_spares spare_rounding sg13g2_and2_1 $x $y]
set ors [free_spares spare_rounding sg13g2_or2_1 $x $y]

set index {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [lindex $magnitude [expr {$bit + 1}]]
    set rounded [new_net eco_b_index_$bit]
    set moved {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        attach $inst $pin $rounded
        lappend moved [$inst getName]/$pin
    }
    puts "eco: index bit $bit drives [join $moved { }]"
    touch $net
    lappend index $rounded
}

set carry [lindex $magnitude 0]
set carries [list $carry]
for {set bit 0} {$bit < 8} {incr bit} {
    set gate [take ands]
    attach $gate A [lindex $magnitude [expr {$bit + 1}]]
    attach $gate B $carry
    set carry [new_net eco_b_carry_[expr {$bit + 1}]]
    attach $gate X $carry
    lappend carries $carry
}
set full [lindex $carries 8]

for {set bit 0} {$bit < 7} {incr bit} {
    set sum [new_net eco_b_sum_$bit]
    set gate [take xors]
    attach $gate A [lindex $magnitude [expr {$bit + 1}]]
    attach $gate B [lindex $carries $bit]
    attach $gate X $sum
    set gate [take ors]
    attach $gate A $sum
    attach $gate B $full
    attach $gate X [lindex $index $bit]
}
set gate [take ors]
attach $gate A [lindex $magnitude 8]
attach $gate B [lindex $carries 7]
attach $gate X [lindex $index 7]

# SATURATION FLAG
# flag <= saturation | (flag & !push_status), and queue[1][7] takes the flag
# where it took the constant 0 of status word 0 bit 7.

index_registers
set push_status [find_push_status]

lassign [centroid $saturation_logic] x y
set flops [free_spares spare_saturation sg13g2_sdfrbpq_1 $x $y]
set ors [free_spares spare_saturation sg13g2_or2_1 $x $y]
set inverters [free_spares spare_saturation sg13g2_inv_1 $x $y]
set ands [free_spares spare_saturation sg13g2_and2_1 $x $y]
set muxes [free_spares spare_saturation sg13g2_mux2_1 $x $y]

set clamp_high_i [register_output *u_summer.clamp_high_i?_DFF*]
set clamp_low_i [register_output *u_summer.clamp_low_i?_DFF*]
set clamp_high_q [register_output *u_summer.clamp_high_q?_DFF*]
set clamp_low_q [register_output *u_summer.clamp_low_q?_DFF*]
set valid_15 [register_output *u_summer.valid_15?_DFF*]

# bypass_15 resets to 1, and the scan flop resets to 0, so the flop holds the
# complement and its output reads "not bypassed".
set bypass_register [instance *u_summer.bypass_15?_DFF*]
if {![string match *_DFF_PP1_ [$bypass_register getName]]} { fail "bypass_15 is no longer held inverted" }
set not_bypassed [[$bypass_register findITerm Q] getNet]

set flag_register [take flops]
set flag [[$flag_register findITerm Q] getNet]

set clamp_i [new_net eco_b_clamp_i]
set gate [take ors]
attach $gate A $clamp_high_i
attach $gate B $clamp_low_i
attach $gate X $clamp_i

set clamp_q [new_net eco_b_clamp_q]
set gate [take ors]
attach $gate A $clamp_high_q
attach $gate B $clamp_low_q
attach $gate X $clamp_q

set clamped [new_net eco_b_clamped]
set gate [take ors]
attach $gate A $clamp_i
attach $gate B $clamp_q
attach $gate X $clamped

set counted [new_net eco_b_counted]
set gate [take ands]
attach $gate A $valid_15
attach $gate B $clamped
attach $gate X $counted

set saturation [new_net eco_b_saturation]
set gate [take ands]
attach $gate A $not_bypassed
attach $gate B $counted
attach $gate X $saturation

set not_read [new_net eco_b_not_read]
set gate [take inverters]
attach $gate A $push_status
attach $gate Y $not_read

set held [new_net eco_b_flag_held]
set gate [take ands]
attach $gate A $flag
attach $gate B $not_read
attach $gate X $held

set flag_next [new_net eco_b_flag_next]
set gate [take muxes]
attach $gate S $saturation
attach $gate A0 $held
attach $gate A1 $saturation
attach $gate X $flag_next
attach $flag_register D $flag_next

set status_register [instance "*u_packet.queue?1??7?*_DFF*"]
set status_bit [new_net eco_b_status_bit_7]
set gate [take muxes]
attach $gate A0 [[$status_register findITerm D] getNet]
attach $gate A1 $flag
attach $gate S $push_status
attach $gate X $status_bit
attach $status_register D $status_bit

list_taken $::env(ECO_DIR)/consumed_spares.txt

# ROUTING AND CHECKS
set faults [route_and_check $reports]
report_through [get_nets {eco_b_index_* eco_b_flag_next eco_b_status_bit_7}] $reports eco changed
save_stage final
stop_on_faults {*}$faults
