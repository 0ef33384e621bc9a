# PATH GROUPS OF THE 135 MHZ BUDGET
# Times a routed layout with the given constraints at the slow corner, with
# its extracted maximum-RC parasitics, and prints the worst slack of each
# path group that the grade's budget names, the SRAM clock arrivals, and the
# worst path in full. Run on A0's released layout it gives the "before" of
# the budget; on the grade's layout, the "as built".
#   DEF, SPEF, SDC: the layout, its slow-corner parasitics and the constraints
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$table_master.lef
read_lef $sram_views/lef/$capture_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_views/lib/${table_master}_$corner.lib
read_liberty $sram_views/lib/${capture_master}_$corner.lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc worst {pattern} {
    set slack 1e9
    set where ""
    foreach pin [get_pins -hierarchical $pattern] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value; set where [get_full_name $pin] }
    }
    if {$where eq ""} { puts "FAIL  no pin matches $pattern"; exit 1 }
    format "%7.3f ns at %s" $slack $where
}

set groups {
    "table read into gain" *u_table.gain*/D
    "half products ii_high" *u_cmul.ii_high*/D "half products ii_low" *u_cmul.ii_low*/D
    "half products iq_high" *u_cmul.iq_high*/D "half products iq_low" *u_cmul.iq_low*/D
    "half products qi_high" *u_cmul.qi_high*/D "half products qi_low" *u_cmul.qi_low*/D
    "half products qq_high" *u_cmul.qq_high*/D "half products qq_low" *u_cmul.qq_low*/D
    "capture reads" *u_capture.g_read*/D
    "index delay line" *u_envelope.delayed_index*/D
    "response queue" *u_packet.queue*/D
}
foreach {label pattern} $groups { puts [format "group %-24s %s" $label [worst $pattern]] }
if {[llength [get_cells -quiet -hierarchical *saturation_flag*]]} {
    puts [format "group %-24s %s" "saturation flag" [worst *u_packet.saturation_flag*/D]]
}

# SRAM input pins: the worst of each SRAM
foreach inst [get_cells -hierarchical * -filter "ref_name=~RM_*"] {
    set slack 1e9
    set clocks {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {A_CLK B_CLK}} {
            lappend clocks [format "%s %.3f" $name [get_property $pin arrival_max_rise]]
            continue
        }
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    puts [format "sram  %-34s inputs %6.3f ns, clock arrival %s" [get_full_name $inst] $slack [join $clocks {, }]]
}
puts [format "worst setup %.3f ns" [worst_slack -max]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
