set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
source flow/$level/setup.tcl

set failures {}
proc verdict {ok name detail} {
    puts [format "%-4s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { lappend ::failures $name }
}

proc um {value} { expr {double($value) / $::dbu} }

proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

# Cells with one input and one output pass a chain, a clock or an enable through.
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# The port that drives a net, through repeaters and clock gates.
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $::clock_gate_master} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[input_of $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan inputs and output ports that a net reaches, through repeaters.
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out_port* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater [$inst getMaster]]} {
                lappend pending [[output_of $inst] getNet]
            }
        }
    }
    return $found
}

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [box_um [$block getDieArea]]
    set core [box_um [$block getCoreArea]]
    set site [[lindex [$block getRows] 0] getSite]

    # OUTLINE
    set width [lindex $die 2]
    set height [lindex $die 3]
    set site_steps [expr {$width / [um [$site getWidth]]}]
    set row_steps [expr {$height / [um [$site getHeight]]}]
    verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 && [lrange $die 0 1] eq {0.0 0.0}}] \
        outline [format "%.3f x %.3f um, planned %.3f x %.3f" $width $height $die_width $die_height]
    verdict [expr {abs($site_steps - round($site_steps)) < 1e-6 && abs($row_steps - round($row_steps)) < 1e-6}] \
        "outline grid" [format "%.2f sites by %.2f rows" $site_steps $row_steps]
    verdict [expr {$core eq $die}] core "core [join $core { }], die [join $die { }]"

    # MACROS
    set ways [macro_instances *u_dir/*]
    set pages [macro_instances *u_pages/*]
    set macros {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
        } else {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    verdict [expr {[llength $ways] >= 2 && [llength $ways] <= 8 && [llength $pages] == 8 && [llength $macros] == [llength $ways] + 8}] \
        "macro count" "[llength $ways] directory ways, [llength $pages] page banks, [llength $macros] macros"

    set boxes [dict create]
    set macro_area 0.0
    foreach inst $macros {
        set box [box_um [$inst getBBox]]
        dict set boxes $inst $box
        lassign $box x0 y0 x1 y1
        set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
    }

    set bad_status {}
    set outside {}
    set overlapping {}
    foreach inst $macros {
        set box [dict get $boxes $inst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend bad_status [$inst getName] }
        lassign $box x0 y0 x1 y1
        if {$x0 < -1e-6 || $y0 < -1e-6 || $x1 > $width + 1e-6 || $y1 > $height + 1e-6} { lappend outside [$inst getName] }
        foreach other $macros {
            if {$other ne $inst && [overlaps $box [dict get $boxes $other]]} { lappend overlapping [$inst getName] }
        }
    }
    verdict [expr {![llength $bad_status] && ![llength $outside] && ![llength $overlapping]}] "macro placement" \
        "[llength $bad_status] not fixed, [llength $outside] outside the die, [llength $overlapping] overlapping"

    set wrong {}
    set flipped 0
    foreach inst $ways {
        if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    foreach inst $pages {
        switch [$inst getOrient] {
            MY { incr flipped }
            R0 {}
            default { lappend wrong "[$inst getName] [$inst getOrient]" }
        }
    }
    verdict [expr {![llength $wrong] && $flipped == 4}] "macro orientation" \
        "directory ways R0, $flipped of 8 page banks MY[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"

    # Every pin edge must face rows of logic, with no macro and no die edge in front of it.
    set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
    set blind {}
    foreach inst $macros {
        lassign [dict get $boxes $inst] x0 y0 x1 y1
        set reach [expr {$macro_halo_x + 2.0}]
        if {[$inst getOrient] in {R0 MX}} {
            set front [list [expr {$x0 - $reach}] $y0 $x0 $y1]
        } else {
            set front [list $x1 $y0 [expr {$x1 + $reach}] $y1]
        }
        set facing_logic [expr {[lindex $front 0] >= 0 && [lindex $front 2] <= $width}]
        foreach other $macros {
            if {$other ne $inst && [overlaps $front [dict get $boxes $other]]} { set facing_logic 0 }
        }
        set row_found 0
        foreach row $rows {
            if {[overlaps $front $row]} { set row_found 1; break }
        }
        if {!$facing_logic || !$row_found} { lappend blind [$inst getName] }
    }
    verdict [expr {![llength $blind]}] "macro pins face logic" \
        [expr {[llength $blind] ? "blocked: [join $blind {, }]" : "all [llength $macros] pin edges open"}]

    # KEEP-OUTS
    set rows_in_halo 0
    set cells_in_halo 0
    set halos [lmap inst $macros { grow [dict get $boxes $inst] [expr {$macro_halo_x - 0.001}] [expr {$macro_halo_y - 0.001}] }]
    foreach row $rows {
        foreach halo $halos { if {[overlaps $row $halo]} { incr rows_in_halo; break } }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [box_um [$inst getBBox]]
        foreach halo $halos { if {[overlaps $box $halo]} { incr cells_in_halo; break } }
    }
    verdict [expr {$rows_in_halo == 0 && $cells_in_halo == 0}] keep-outs \
        "halo $macro_halo_x x $macro_halo_y um: $rows_in_halo rows and $cells_in_halo cells inside"

    # UTILIZATION
    set free_area [expr {($width * $height) - $macro_area}]
    set utilization [expr {$cell_area / $free_area}]
    verdict [expr {$utilization <= $max_utilization}] utilization \
        [format "%.1f%% of the core outside the macros, limit %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]

    # TAPS
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend taps [format %.3f $y0] [expr {($x0 + $x1) / 2}]
    }
    set untapped 0
    set worst 0.0
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set key [format %.3f $y0]
        set centres [lsort -real [lmap x [expr {[dict exists $taps $key] ? [dict get $taps $key] : {}}] {
            expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}
        }]]
        if {![llength $centres]} { incr untapped; continue }
        set reach [expr {max([lindex $centres 0] - $x0, $x1 - [lindex $centres end])}]
        for {set k 1} {$k < [llength $centres]} {incr k} {
            set reach [expr {max($reach, ([lindex $centres $k] - [lindex $centres $k-1]) / 2)}]
        }
        set worst [expr {max($worst, $reach)}]
    }
    verdict [expr {$untapped == 0 && $worst <= $tap_reach}] taps \
        [format "%d of %d rows without a tap, farthest point %.1f um from a tap, limit %.0f" $untapped [llength $rows] $worst $tap_reach]

    # PINS
    set clock_port clk
    set misplaced {}
    set spans [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lassign [box_um $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        if {$layer ne $pin_layer || $x0 > 1e-6} { lappend misplaced "$name on $layer at [format %.2f $x0]" }
        dict for {group patterns} $pin_groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { dict lappend spans $group [expr {($y0 + $y1) / 2}]; break }
            }
        }
    }
    verdict [expr {![llength $misplaced]}] "pin side" \
        [expr {[llength $misplaced] ? "off the west edge or off $pin_layer: [join [lrange $misplaced 0 5] {, }]" : "every signal pin on the west edge on $pin_layer"}]

    set order [dict keys $pin_groups]
    set ordered 1
    set ranges {}
    foreach group $order {
        set ys [lsort -real [dict get $spans $group]]
        lappend ranges [format "%s %.1f-%.1f" $group [lindex $ys 0] [lindex $ys end]]
    }
    for {set k 1} {$k < [llength $order]} {incr k} {
        set below [lsort -real [dict get $spans [lindex $order $k-1]]]
        set above [lsort -real [dict get $spans [lindex $order $k]]]
        if {[lindex $below end] >= [lindex $above 0]} { set ordered 0 }
    }
    verdict $ordered "pin groups" [join $ranges ", "]

    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach pin {rclk wclk} { lappend sinks [pin_center [$inst findITerm $pin]] }
        } elseif {[$master findMTerm SI] ne "NULL"} {
            lappend sinks [pin_center [$inst findITerm CLK]]
        }
    }
    lassign [centroid $sinks] cx cy
    set clock_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
    lassign [box_um $clock_box] x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2 - $cx, ($y0 + $y1) / 2 - $cy)}]
    set clock_layer [[$clock_box getTechLayer] getName]
    verdict [expr {$clock_layer eq $clock_pin_layer && $distance <= $clock_pin_tolerance}] "clock pin" \
        [format "%s at %.2f %.2f on %s, %.1f um from the load centroid %.2f %.2f" $clock_port \
            [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $clock_layer $distance $cx $cy]

    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    verdict [expr {$supply_layers eq [list $supply_layer]}] "supply pins" "on [join $supply_layers {, }]"

    # SCAN CHAINS
    set scan_flops [dict create]
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} { incr plain }
        if {[$master findMTerm SI] ne "NULL"} { dict set scan_flops $inst 0 }
    }
    set chain_faults {}
    set lengths {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set net [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
        set length 0
        set clocks {}
        set end ""
        while {1} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} { set end "[llength $loads] loads after $length flops"; break }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} { set end $target; break }
            if {[dict get $scan_flops $target]} { set end "a loop at [$target getName]"; break }
            dict set scan_flops $target 1
            incr length
            lappend clocks [source_port [[$target findITerm CLK] getNet]]
            set net [[$target findITerm QN] getNet]
        }
        if {$end ne "$scan_out_port\[$k\]"} { lappend chain_faults "chain $k ends at $end" }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} { lappend chain_faults "chain $k has clocks {$clocks}" }
        lappend lengths $length
    }
    set missed 0
    set no_enable 0
    dict for {inst seen} $scan_flops {
        if {!$seen} { incr missed }
        if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable_port} { incr no_enable }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {![llength $chain_faults] && $missed == 0 && $plain == 0 && $no_enable == 0 && $longest - $shortest <= 0.1 * $longest}] \
        "scan chains" [format "%d chains of %d to %d flops, %d flops off every chain, %d plain flops, %d without %s%s" \
            $scan_chain_count $shortest $longest $missed $plain $no_enable $scan_enable_port \
            [expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]]

    # ROUTING LAYERS
    set limits [open signoff/$level.limits.toml]
    set text [read $limits]
    close $limits
    regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> top_layer
    regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
    verdict [expr {$max_routing_layer eq $top_layer && $supply_layer eq $top_supply_layer}] "layer settings" \
        "signals up to $max_routing_layer and supplies on $supply_layer, limits $top_layer and $top_supply_layer"
    set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
    set high {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    set layer [$via getTopLayer]
                }
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} { lappend high [$layer getName] }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $ceiling} { lappend high [[$box getTechLayer] getName] }
            }
        }
    }
    verdict [expr {![llength $high]}] "layers used" \
        [expr {[llength $high] ? "shapes above $top_layer on [join [lsort -unique $high] {, }]" : "no shape above $top_layer"}]
} message]} {
    puts "FAIL the check could not run: $message"
    exit 2
}

if {[llength $failures]} {
    puts "floorplan check of $level: [llength $failures] failed ([join $failures {, }])"
    exit 1
}
puts "floorplan check of $level: passed"
