source flow/settings.tcl
source flow/common.tcl

set sta_preset_clear_arcs_enabled 1
open_stage final
read_corner_parasitics $::env(PNR_DIR)/final

# The constraints drop hold from the reset ports, and the earliest arrival
# of the reset is a hold-side figure.
unset_path_exceptions -hold -from [get_ports fb_rst_n]
set margin [expr {[info exists ::env(RACE_MARGIN_NS)] ? $::env(RACE_MARGIN_NS) : 0.0}]
if {[info exists ::env(RACE_DERATE)]} { set derate $::env(RACE_DERATE) }

# ENDPOINTS
# The write side's registers that form an entry's enable or its word.
set gates [get_pins -hierarchical {u_fb_fifo.g_entry*u_gate.u_cell/GATE}]
set register_patterns {u_fb_fifo.write_binary* u_fb_fifo.capturing* u_fb_fifo.sample_valid* u_fb_fifo.tag*
    u_fb_fifo.sample_i* u_fb_fifo.sample_q*}
set resets {}
foreach pattern $register_patterns {
    set found [get_pins -quiet -hierarchical $pattern/RESET_B]
    if {![llength $found]} { fail "no reset pin of $pattern" }
    lappend resets {*}$found
}
if {[llength $gates] != 8} { fail "[llength $gates] entry gate enables" }

# The enables are taken through the complement of fb_side_rst_n, and only
# paths through it count: the others pass the registers' own clear.
set reset_gate [get_nets -quiet $::env(ECO_PREFIX)_fb_reset_low_*]
if {![llength $reset_gate]} { fail "no reset gate of the entry enables" }
puts "race: 8 entry gate enables against [llength $resets] reset pins of the write side, margin $margin ns"

# The arrival of a path is the latest time of its last point.
proc arrival {path} {
    set last [lindex [get_property $path points] end]
    get_property $last arrival
}

# Latest enable and earliest write-side reset at one corner, as a list of
# latest, its pin, earliest, its pin and the reset pins counted.
proc race_times {scene} {
    global reset_gate gates resets
    set latest -inf
    set latest_pin ""
    foreach path [find_timing_paths -fall_from [get_ports fb_rst_n] -through $reset_gate -to $gates -path_delay max -corner $scene \
            -unconstrained -group_path_count 100 -endpoint_path_count 1] {
        set time [arrival $path]
        if {$time > $latest} {
            set latest $time
            set latest_pin [get_full_name [get_property $path endpoint]]
        }
    }
    # A reset pin ends no path of its own when it falls, so each is read as
    # a point of the earliest path through its clear arc.
    set earliest inf
    set earliest_pin ""
    set counted 0
    foreach pin $resets {
        foreach path [find_timing_paths -fall_from [get_ports fb_rst_n] -through $pin -path_delay min -corner $scene \
                -unconstrained -group_path_count 1 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} continue
                incr counted
                set time [get_property $point arrival]
                if {$time < $earliest} {
                    set earliest $time
                    set earliest_pin [get_full_name $pin]
                }
                break
            }
        }
    }
    list $latest $latest_pin $earliest $earliest_pin $counted
}

# DERATES
# Sign-off's derates on cells and nets, so the enables are timed late and
# the resets early. The nominal lead is timed after them, for the record.
set_timing_derate -cell_delay -early [expr {1.0 - $derate}]
set_timing_derate -cell_delay -late [expr {1.0 + $derate}]
set_timing_derate -net_delay -early [expr {1.0 - $derate}]
set_timing_derate -net_delay -late [expr {1.0 + $derate}]
puts [format "race: derates early %.2f, late %.2f, on cells and nets" [expr {1.0 - $derate}] [expr {1.0 + $derate}]]

set failed 0
foreach scene {slow fast} {
    lassign [race_times $scene] latest latest_pin earliest earliest_pin counted
    if {$latest_pin eq "" || $counted != [llength $resets]} {
        puts "RACE FAIL $scene: paths to [expr {$latest_pin eq "" ? 0 : 8}] enables and $counted of [llength $resets] reset pins"
        incr failed
        continue
    }
    set lead($scene) [expr {$earliest - $latest}]
    puts [format "race: %s derated, enable latest %.3f ns at %s, reset earliest %.3f ns at %s, lead %.3f ns" \
        $scene $latest $latest_pin $earliest $earliest_pin $lead($scene)]
    if {$lead($scene) < $margin} {
        puts [format "RACE FAIL %s: the enables lead the reset by %.3f ns, under %.3f ns" $scene $lead($scene) $margin]
        incr failed
    }
}

# A nominal lead no larger than the derated one means that the derates did
# not act, and the check then proves nothing.
unset_timing_derate
foreach scene {slow fast} {
    if {![info exists lead($scene)]} continue
    lassign [race_times $scene] latest latest_pin earliest earliest_pin counted
    set nominal [expr {$earliest - $latest}]
    puts [format "race: %s nominal, enable latest %.3f ns at %s, reset earliest %.3f ns at %s, lead %.3f ns" \
        $scene $latest $latest_pin $earliest $earliest_pin $nominal]
    if {$nominal <= $lead($scene)} {
        puts [format "RACE FAIL %s: the derated lead %.3f ns is not below the nominal %.3f ns" $scene $lead($scene) $nominal]
        incr failed
    }
}
if {$failed} { exit 1 }
puts "RACE PASS: with sign-off's derates the feedback reset forces every entry enable low before the write side's registers clear, at both corners"

# CONSTANT NETS
# The storage resets' constant, against the library's limits at the slow
# corner: fanout, capacitance at the driver and slew at the loads.
foreach net [get_nets $::env(ECO_PREFIX)_storage_set_*] {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set slew 0.0
    foreach pin $loads { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    puts [format "constant: %s from %s, %d loads, %.4f pF, slew %.3f ns" [get_full_name $net] \
        [get_full_name [get_property $driver instance]] [llength $loads] \
        [get_property $net capacitance] $slew]
}
