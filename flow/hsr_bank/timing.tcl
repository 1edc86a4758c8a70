# SINK LATENCY
proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach pin {rclk wclk} { lappend sinks macro [get_pins "[$inst getName]/$pin"] }
        } elseif {[$master findMTerm SI] ne "NULL"} {
            lappend sinks flop [get_pins "[$inst getName]/CLK"]
        }
    }
    return $sinks
}

# Latency is taken midway between the early and the late arrival, as sign-off does.
proc report_clock_sinks {file} {
    set latencies {}
    foreach {kind pin} [clock_sinks] {
        foreach scene [sta::scenes] {
            set name [$scene name]
            with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
            if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
                dict lappend latencies [list $name $kind] [expr {($early + $late) / 2}]
            }
        }
    }
    set lines {}
    foreach scene [lmap each [sta::scenes] { $each name }] {
        set kinds [dict filter $latencies script {key values} { expr {[lindex $key 0] eq $scene} }]
        set all [concat {*}[dict values $kinds]]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set line [format "%s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $scene \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        dict for {key values} $kinds {
            set kind [lindex $key 1]
            append line [format ", %s %d at %.1f to %.1f ps" $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        lappend lines $line
    }
    puts "clock: [join $lines "\nclock: "]"
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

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

# HOLD
# The functional constraints hold scan_en at 0, which leaves its paths to the SE pins
# and the chains' paths to the SI pins untimed. Hold does not depend on the period, so
# they are released for the hold pass, which then covers the shift mode too, and held
# again after it.
proc repair_hold {margin} {
    unset_case_analysis [get_ports $::scan_enable_port]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

# Hold repair names its cells hold*, in the tree's stage and in routing alike.
proc report_hold_cells {file} {
    set count 0
    set hold_area 0.0
    set total_area 0.0
    dict for {name area} [cell_areas] {
        set total_area [expr {$total_area + $area}]
        if {![string match hold* $name]} continue
        incr count
        set hold_area [expr {$hold_area + $area}]
    }
    set line [format "hold: %d cells, %.1f um2, %.1f%% of cell area" $count $hold_area [expr {100 * $hold_area / $total_area}]]
    puts $line
    set output [open $file w]
    puts $output $line
    close $output
}
