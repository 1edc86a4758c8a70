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

# MACRO CLOCK GATES
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { error "no clock arrival at $pin" }
    expr {($early + $late) / 2}
}

# Each gate's macro pin moves to the gate's clock net, and the gate leaves the tree.
proc lift_macro_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_gate_master} continue
        set output [[$inst findITerm GCLK] getNet]
        set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            error "[$inst getName] does not drive exactly one macro clock pin"
        }
        set clock [$inst findITerm CLK]
        set load [lindex $loads 0]
        $load disconnect
        $load connect [$clock getNet]
        $clock disconnect
        lappend gates [list $inst $load $output]
    }
    set macros [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
    if {[llength $gates] != 2 * $macros} { error "[llength $gates] macro clock gates, [expr {2 * $macros}] expected" }
    return $gates
}

# The gate takes the place and the input net of the leaf buffer that drives its pin.
proc place_macro_gates {gates} {
    foreach entry $gates {
        lassign $entry gate load output
        set leaf_net [$load getNet]
        set leaf_pin [net_driver $leaf_net]
        set leaf [$leaf_pin getInst]
        if {[llength [$leaf_net getITerms]] != 2 || ![string match BUF* [[$leaf getMaster] getName]]} {
            error "[$load getName] has no leaf buffer of its own"
        }
        set input [$leaf findITerm A]
        set input_net [$input getNet]
        lassign [$leaf getLocation] x y
        $input disconnect
        $leaf_pin disconnect
        $load disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
        $load connect $output
        [$gate findITerm CLK] connect $input_net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}

proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scene $scene $pin]
    set values [regexp -all -inline {[0-9.]+(?=:|\s|$)} [lindex [split [string trim $text] \n] end]]
    if {![llength $values]} { error "no slew at [get_full_name $pin]" }
    tcl::mathfunc::max {*}$values
}

proc pin_slack {pin delay scene} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -scene $scene -digits 3 -format end]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { error "no $delay check at [get_full_name $pin]" }
    return $slack
}

# Per gate and scene, the arrival at its clock pin and at its macro pin, the slew at the
# macro pin, and the clock-gating setup and hold slack of its enable.
proc report_macro_gates {file} {
    set lines {}
    set summary {}
    foreach scene [lmap each [sta::scenes] { $each name }] {
        set slews {}
        set setups {}
        set holds {}
        set delays {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $::macro_gate_master} continue
            set name [$inst getName]
            set load [lindex [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] \
                { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            set macro_pin [get_pins [$load getName]]
            set clock [clock_arrival [get_pins $name/CLK] $scene]
            set macro [clock_arrival $macro_pin $scene]
            set slew [pin_slew $macro_pin $scene]
            set setup [pin_slack [get_pins $name/ENA] max $scene]
            set hold [pin_slack [get_pins $name/ENA] min $scene]
            lappend slews $slew
            lappend setups $setup
            lappend holds $hold
            lappend delays [expr {$macro - $clock}]
            lappend lines [format "%s %s: clock pin %.1f ps, macro pin %.1f ps, slew %.1f ps, enable setup %.1f ps, hold %.1f ps" \
                $scene [string map {\\ {}} $name] $clock $macro $slew $setup $hold]
        }
        lappend summary [format "%s: %d gates, gate delay %.1f to %.1f ps, slew at the macro pins at most %.1f ps, enable setup at least %.1f ps, hold at least %.1f ps" \
            $scene [llength $slews] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews] \
            [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
    }
    puts "macro gates: [join $summary "\nmacro gates: "]"
    set output [open $file w]
    puts $output [join [concat $summary $lines] \n]
    close $output
}
