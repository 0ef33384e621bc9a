# PATHS OF THE FIVE-TERM LAYOUT
# Prints, at the slow corner, the worst setup slack into each term's first
# multiplier stage (stage 10) with the distance from its table's read pins to
# the stage's registers, the address paths of each table, the paths that end
# in the summer in the leg, and the worst path in full.
#   ODB: a stage's database, timed on placement estimates; or
#   DEF and SPEF: a routed layout and its slow-corner parasitics
#   SDC: the constraints; CLOCKS: "ideal" before the tree, else propagated
source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
    read_views
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_views/lef/$table_master.lef
    read_lef $sram_views/lef/$capture_master.lef
    read_views
    read_def $::env(DEF)
}
if {$::env(CLOCKS) ne "ideal"} { set ::clock_tree_built 1 }
read_constraints $::env(SDC)
if {$::env(CLOCKS) ne "ideal"} { set_propagated_clock [all_clocks] }
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc worst {patterns} {
    set slack 1e9
    set where ""
    foreach pin [concat {*}[lmap pattern $patterns { get_pins -hierarchical -quiet $pattern }]] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value; set where [get_full_name $pin] }
    }
    if {$where eq ""} { puts "FAIL  no pin matches $patterns"; exit 1 }
    list $slack $where
}

proc mean_of {points} {
    set xs 0.0
    set ys 0.0
    foreach {x y} $points { set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}] }
    set count [expr {[llength $points] / 2}]
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

set terms 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $table_master} { incr terms } }
for {set term 0} {$term < $terms} {incr term} {
    set table ""
    set stage {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $table_master && [string match "g_term?$term?.*" $name]} { set table $inst }
        if {[string match "g_term?$term?.u_cmul.??_high*" $name] || [string match "g_term?$term?.u_cmul.??_low*" $name]} {
            lappend stage {*}[lmap v [$inst getLocation] { um $v }]
        }
    }
    if {$table eq "" || ![llength $stage]} { puts "FAIL  term $term has no table or no stage-10 register"; exit 1 }
    set pins {}
    foreach iterm [$table getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        lassign [lindex [$iterm getGeometries] 0] layer rect
        lappend pins [um [expr {([$rect xMin] + [$rect xMax]) / 2}]] [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    }
    lassign [mean_of $pins] px py
    lassign [mean_of $stage] sx sy
    set far 0.0
    foreach {x y} $stage { set far [expr {max($far, hypot($x - $px, $y - $py))}] }
    lassign [worst "g_term\\\[$term\\\].u_cmul.*_high*/D"] high high_pin
    lassign [worst "g_term\\\[$term\\\].u_cmul.*_low*/D"] low low_pin
    set slack [expr {min($high, $low)}]
    puts [format "stage10 term %d: worst %.3f ns at %s; registers centred %.0f um from the read pins (%.0f, %.0f), farthest %.0f um" \
        $term $slack [expr {$high < $low ? $high_pin : $low_pin}] [expr {hypot($sx - $px, $sy - $py)}] $px $py $far]
}

foreach inst [get_cells -hierarchical * -filter "ref_name==$table_master"] {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![string match A_ADDR* [get_property $pin lib_pin_name]]} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    set hold 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![string match A_ADDR* [get_property $pin lib_pin_name]]} continue
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} { set hold $value }
    }
    puts [format "address %-36s setup %.3f ns, hold %.3f ns" [get_full_name $inst] $slack $hold]
}

foreach {label pattern} {
    "stages 11 and 12" {*u_cmul.*_i*/D *u_cmul.*_q*/D}
    "summer" *u_summer.*/D
    "index delay line" *u_envelope.delayed_index*/D
    "magnitude register" *u_envelope.magnitude*/D
    "output registers" *u_summer.out_*/D
    "capture read registers" *u_capture.g_read*/D
} {
    if {![llength [concat {*}[lmap one $pattern { get_pins -hierarchical -quiet $one }]]]} {
        puts "FAIL  group $label: no pin matches $pattern"
        exit 1
    }
    lassign [worst $pattern] slack where
    puts [format "group %-28s %.3f ns at %s" $label $slack $where]
}
# Registers in the leg, under the notch.
if {[info exists ::env(DEF)]} {
    set channel [open $::env(DEF)]
    regexp {DIEAREA([^;]*);} [read $channel] -> corners
    close $channel
    set xs [lsort -integer -unique [lmap {x y} [regexp -all -inline {[-\d]+} $corners] { set x }]]
    set ys [lsort -integer -unique [lmap {x y} [regexp -all -inline {[-\d]+} $corners] { set y }]]
    set notch [list [lindex $xs 1] [lindex $ys 1]]
} else {
    set notch [lrange [notch_box] 0 1]
}
lassign $notch notch_x notch_y
set slack 1e9
set where ""
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $notch_x || $y > $notch_y} continue
    incr count
    set pin [get_pins -quiet [$inst getName]/D]
    if {![llength $pin]} continue
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} { set slack $value; set where [get_full_name $pin] }
}
puts [format "group %-28s %.3f ns at %s, %d registers in the leg" "registers in the leg" $slack $where $count]
puts [format "worst setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {cap fanout} -digits 3
