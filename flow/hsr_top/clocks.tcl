# CLOCK ARRIVALS
# An arrival is taken midway between the early and the late rising edge, as sign-off
# takes it.
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} { error "no rising clock edge at $pin" }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [arrival $pin $scene]}] }
    expr {$total / [llength $pins]}
}

# Registers of the top itself; the banks are timed by their views.
proc register_pins {clock {pattern *}} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || ![string match $pattern [get_full_name $inst]]} continue
        lappend pins $pin
    }
    return $pins
}

proc bank_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::block_master} { lappend names [string map {\\ {}} [$inst getName]] }
    }
    lsort $names
}

# BANK VIEW LATENCY
# The bank's view gives the least and the greatest latency from its clock pin to its
# registers, by the slew at the pin. Its registers are taken at the middle of the two.
proc view_table {text type slew} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]*)\"" $text -> template values]} {
        error "the bank's view has no $type"
    }
    set values [split $values ,]
    if {[llength $values] == 1} { return [lindex $values 0] }
    regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
    set index [split $index ,]
    set k 1
    while {$k < [llength $index] - 1 && [lindex $index $k] < $slew} { incr k }
    lassign [lrange $index [expr {$k - 1}] $k] x0 x1
    lassign [lrange $values [expr {$k - 1}] $k] y0 y1
    expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}
}

set view_kits [dict create slow SS fast FF]
set view_text [dict create]
foreach {scene kit} $view_kits {
    set input [open $block_dir/${block_master}_$kit.lib]
    dict set view_text $scene [read $input]
    close $input
}

proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scene $scene $pin]
    set found [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $found]} { error "no slew at $pin" }
    tcl::mathfunc::max {*}$found
}

proc view_latency {bank scene} {
    set text [dict get $::view_text $scene]
    set slew [pin_slew $bank/clk $scene]
    list [view_table $text min_clock_tree_path $slew] [view_table $text max_clock_tree_path $slew]
}

proc bank_mean {scene} {
    set total 0.0
    set banks [bank_names]
    foreach bank $banks {
        lassign [view_latency $bank $scene] least most
        set total [expr {$total + [arrival $bank/clk $scene] + ($least + $most) / 2}]
    }
    expr {$total / [llength $banks]}
}

# CLOCK REPORT
# Taps, the spine's registers, the banks' registers as their view and tap give them,
# and axi_clk against the core registers that exchange data with it.
set tap_match_limit 20
set insertion_limit 595
set skew_limit 100

proc report_clock_tree {file} {
    global tap_match_limit insertion_limit skew_limit
    set spine [lmap pin [register_pins clk] { get_full_name $pin }]
    set crossing [lmap pin [register_pins clk u_spine/u_regs/*] { get_full_name $pin }]
    set axi [lmap pin [register_pins axi_clk] { get_full_name $pin }]
    set lines {}
    set failures 0
    foreach scene {slow fast} {
        set taps {}
        set bank_times {}
        set bank_total 0.0
        foreach bank [bank_names] {
            set tap [arrival $bank/clk $scene]
            lassign [view_latency $bank $scene] least most
            lappend taps [format "%s %.1f" [string range $bank end-1 end] $tap]
            lappend bank_times [expr {$tap + $least}] [expr {$tap + $most}]
            set bank_total [expr {$bank_total + $tap + ($least + $most) / 2}]
        }
        set tap_times [lmap tap $taps { lindex $tap 1 }]
        set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
        set spine_times [lmap pin $spine { arrival $pin $scene }]
        set all [concat $spine_times $bank_times]
        set insertion [tcl::mathfunc::max {*}$all]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
        set ok [expr {$tap_spread <= $tap_match_limit && $insertion <= $insertion_limit && $skew <= $skew_limit}]
        if {!$ok} { incr failures }
        lappend lines [format "%s: taps %s ps, matched within %.1f ps (limit %d)" $scene [join $taps ", "] $tap_spread $tap_match_limit]
        lappend lines [format "%s: spine registers %d at %.1f to %.1f ps, mean %.1f ps; bank registers %.1f to %.1f ps, mean %.1f ps" \
            $scene [llength $spine] [tcl::mathfunc::min {*}$spine_times] [tcl::mathfunc::max {*}$spine_times] \
            [mean_arrival $spine $scene] [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] \
            [expr {$bank_total / [llength $taps]}]]
        lappend lines [format "%s: insertion at most %.1f ps (limit %d), skew across the unit %.1f ps (limit %d), axi_clk registers %d at mean %.1f ps against %.1f ps at the core registers: %s" \
            $scene $insertion $insertion_limit $skew $skew_limit [llength $axi] [mean_arrival $axi $scene] \
            [mean_arrival $crossing $scene] [expr {$ok ? "PASS" : "FAIL"}]]
    }
    puts "clock: [join $lines "\nclock: "]"
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
    return $failures
}

# SLACK AND CELLS
proc report_corner_slack {file} {
    set lines {}
    foreach scene [sta::scenes] {
        lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts "corners: [join $lines "\ncorners: "]"
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

proc cell_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict set areas [$inst getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $areas
}

# Hold repair names its buffers hold and a number; a register of the RTL may be
# named hold_something, so the pattern is exact.
proc report_hold_cells {file} {
    set areas [cell_areas]
    set count 0
    set area 0.0
    dict for {name cell_area} $areas {
        if {![regexp {^hold[0-9]+$} $name]} continue
        incr count
        set area [expr {$area + $cell_area}]
    }
    set total [tcl::mathop::+ {*}[dict values $areas]]
    set line [format "hold: %d cells, %.1f um2, %.1f%% of cell area" $count $area [expr {100 * $area / $total}]]
    puts $line
    set output [open $file w]
    puts $output $line
    close $output
}
