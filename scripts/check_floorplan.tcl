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

# Whether a track of the layer runs within low to high along x or y, in um.
proc track_within {layer axis low high} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [um [lindex $tracks 0]]
    set pitch [expr {[um [lindex $tracks 1]] - $first}]
    set next [expr {$first + ceil(($low - $first) / $pitch - 1e-6) * $pitch}]
    expr {$next <= $high + 1e-6}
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

# The instance pins and ports that a net reaches, through repeaters.
proc terminal_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                lappend pending [[output_of $inst] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# What drives a net through repeaters: an input port, a scan flop, or nothing of either.
proc chain_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {[$master findMTerm SI] ne "NULL"} { return "flop [[$driver getInst] getName]" }
        if {![is_repeater $master]} { return "" }
        set net [[input_of [$driver getInst]] getNet]
    }
    return ""
}

# An output is open when its net reaches no other pin or port.
proc is_open {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}
}

proc count_up {count} {
    set numbers {}
    for {set k 0} {$k < $count} {incr k} { lappend numbers $k }
    return $numbers
}

# The row whose sites hold the point, in database units.
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return NULL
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
    # A level built from blocks plans its die from the block's abstract.
    if {[info exists block_master]} {
        set block_cell [[ord::get_db] findMaster $block_master]
        set die_width [expr {2 * [um [$block_cell getWidth]] + $spine_sites * [um [$site getWidth]]}]
        set die_height [expr {2 * [um [$block_cell getHeight]] + $channel_rows * [um [$site getHeight]]}]
    }
    set width [lindex $die 2]
    set height [lindex $die 3]
    set site_steps [expr {$width / [um [$site getWidth]]}]
    set row_steps [expr {$height / [um [$site getHeight]]}]
    verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 && [lrange $die 0 1] eq {0.0 0.0}}] \
        outline [format "%.3f x %.3f um, planned %.3f x %.3f" $width $height $die_width $die_height]
    verdict [expr {abs($site_steps - round($site_steps)) < 1e-6 && abs($row_steps - round($row_steps)) < 1e-6}] \
        "outline grid" [format "%.2f sites by %.2f rows" $site_steps $row_steps]
    verdict [expr {$core eq $die}] core "core [join $core { }], die [join $die { }]"
    if {[info exists aspect_ratio]} {
        set ratio [expr {$width / $height}]
        verdict [expr {abs($ratio / $aspect_ratio - 1) <= $aspect_tolerance}] "aspect ratio" \
            [format "width over height %.4f, planned %.4f within %.0f%%" $ratio $aspect_ratio [expr {100 * $aspect_tolerance}]]
    }

    # MACROS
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
    if {$level eq "hsr_bank"} {
        # The way count is the one that the product's design description sets.
        set input [open designs/hsr_bank$build_suffix.json]
        set bank_ways [expr {[regexp {"HSR_DIR_WAYS": "(\d+)"} [read $input] -> count] ? $count : 4}]
        close $input
        set ways [macro_instances *u_dir/*]
        set pages [macro_instances *u_pages/*]
        verdict [expr {[llength $ways] == $bank_ways && [llength $pages] == 8 && [llength $macros] == [llength $ways] + 8}] \
            "macro count" "[llength $ways] directory ways (product $product: $bank_ways), [llength $pages] page banks, [llength $macros] macros"
    } else {
        set banks [dict create]
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $block_master && [regexp {_([ns][we])$} [$inst getName] -> corner]} {
                dict set banks $corner $inst
            }
        }
        verdict [expr {[lsort [dict keys $banks]] eq {ne nw se sw} && [llength $macros] == 4}] "macro count" \
            "banks at [join [lsort [dict keys $banks]] {, }], [llength $macros] macros"
    }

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

    if {$level eq "hsr_bank"} {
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

        # Each signal pin of a macro is centred on a track of its own layer and lies under
        # a track of the layer above, or the router finds no way into it.
        set off_track {}
        foreach inst $macros {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
                set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
                lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
                set own [expr {[$layer getDirection] eq "HORIZONTAL" ? [list y $y0 $y1] : [list x $x0 $x1]}]
                set cross [expr {[$layer getDirection] eq "HORIZONTAL" ? [list x $x0 $x1] : [list y $y0 $y1]}]
                lassign $own axis low high
                set middle [expr {($low + $high) / 2}]
                if {![track_within $layer $axis [expr {$middle - 0.0005}] [expr {$middle + 0.0005}]] || \
                    ![track_within $above {*}$cross]} {
                    lappend off_track "[$inst getName]/[$mterm getName]"
                }
            }
        }
        verdict [expr {![llength $off_track]}] "macro pins on tracks" \
            [expr {[llength $off_track] ? "[llength $off_track] off: [join [lrange $off_track 0 3] {, }]" : "every signal pin of the [llength $macros] macros"}]
    } else {
        # The west pair mirrors the east pair about the spine, and each bank sits flush
        # with its die corner on the site and row grid.
        set wrong {}
        set off_corner {}
        set off_grid {}
        dict for {corner inst} $banks {
            set expected [expr {[string index $corner 1] eq "w" ? "MY" : "R0"}]
            if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
            lassign [dict get $boxes $inst] x0 y0 x1 y1
            set flush_x [expr {[string index $corner 1] eq "w" ? abs($x0) : abs($x1 - $width)}]
            set flush_y [expr {[string index $corner 0] eq "s" ? abs($y0) : abs($y1 - $height)}]
            if {$flush_x > 1e-6 || $flush_y > 1e-6} { lappend off_corner [$inst getName] }
            set columns [expr {$x0 / [um [$site getWidth]]}]
            set lines [expr {$y0 / [um [$site getHeight]]}]
            if {abs($columns - round($columns)) > 1e-6 || abs($lines - round($lines)) > 1e-6} { lappend off_grid [$inst getName] }
        }
        verdict [expr {![llength $wrong]}] "macro orientation" \
            [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "west pair MY, east pair R0"}]
        verdict [expr {![llength $off_corner] && ![llength $off_grid]}] "macro grid" \
            "[llength $off_corner] banks off their corner, [llength $off_grid] off the site and row grid"

        # SPINE AND CHANNEL
        set spine_left [tcl::mathfunc::max [lindex [dict get $boxes [dict get $banks nw]] 2] [lindex [dict get $boxes [dict get $banks sw]] 2]]
        set spine_right [tcl::mathfunc::min [lindex [dict get $boxes [dict get $banks ne]] 0] [lindex [dict get $boxes [dict get $banks se]] 0]]
        set channel_bottom [tcl::mathfunc::max [lindex [dict get $boxes [dict get $banks sw]] 3] [lindex [dict get $boxes [dict get $banks se]] 3]]
        set channel_top [tcl::mathfunc::min [lindex [dict get $boxes [dict get $banks nw]] 1] [lindex [dict get $boxes [dict get $banks ne]] 1]]
        set spine_width [expr {$spine_right - $spine_left}]
        set channel_height [expr {$channel_top - $channel_bottom}]
        verdict [expr {abs($spine_width - $spine_sites * [um [$site getWidth]]) < 1e-6}] "spine column" \
            [format "%.3f um between the bank pairs, planned %d sites" $spine_width $spine_sites]
        verdict [expr {$channel_height <= $max_channel && abs($channel_height - $channel_rows * [um [$site getHeight]]) < 1e-6}] \
            channel [format "%.3f um between north and south banks, planned %d rows, limit %.1f" $channel_height $channel_rows $max_channel]
        set stray 0
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] x0 y0 x1 y1
            if {!($x0 >= $spine_left - 1e-6 && $x1 <= $spine_right + 1e-6) && !($y0 >= $channel_bottom - 1e-6 && $y1 <= $channel_top + 1e-6)} { incr stray }
        }
        verdict [expr {$stray == 0}] rows "$stray of [llength [$block getRows]] rows outside the spine column and the channel"
    }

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
    if {$level ne "hsr_bank"} {
        set part_area [dict create spine 0.0 channel 0.0]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set part [expr {$y0 >= $channel_bottom - 1e-6 && $y1 <= $channel_top + 1e-6 && ($x1 <= $spine_left || $x0 >= $spine_right) ? "channel" : "spine"}]
            dict set part_area $part [expr {[dict get $part_area $part] + ($x1 - $x0) * ($y1 - $y0)}]
        }
        set spine_use [expr {[dict get $part_area spine] / ($spine_width * $height)}]
        set channel_use [expr {[dict get $part_area channel] / (($width - $spine_width) * $channel_height)}]
        verdict [expr {$spine_use <= $max_utilization && $channel_use <= $max_utilization}] "utilization by part" \
            [format "spine column %.1f%%, channel beside it %.1f%%" [expr {100 * $spine_use}] [expr {100 * $channel_use}]]

        # REGIONS
        # Every band holds its cells, within the utilization limit of its own rows.
        set strays {}
        set empty {}
        set densest ""
        set densest_use 0.0
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            lassign [box_um [lindex [$region getBoundaries] 0]] rx0 ry0 rx1 ry1
            set members [$group getInsts]
            if {![llength $members]} { lappend empty [$group getName] }
            set used 0.0
            foreach inst $members {
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                if {$x0 < $rx0 - 1e-6 || $y0 < $ry0 - 1e-6 || $x1 > $rx1 + 1e-6 || $y1 > $ry1 + 1e-6} { lappend strays [$inst getName] }
                set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
            }
            set row_area 0.0
            foreach row $rows {
                lassign $row x0 y0 x1 y1
                set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
                set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
                if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + $dx * $dy}] }
            }
            set use [expr {$row_area > 0 ? $used / $row_area : 1.0}]
            if {$densest eq "" || $use > $densest_use} {
                set densest [$group getName]
                set densest_use $use
            }
        }
        verdict [expr {[llength [$block getGroups]] && ![llength $strays] && ![llength $empty] && $densest_use <= $max_utilization}] regions \
            [format "%d bands, %d empty, %d cells outside their band, densest %s at %.1f%%" [llength [$block getGroups]] \
                [llength $empty] [llength $strays] $densest [expr {100 * $densest_use}]]
    }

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
    if {$level eq "hsr_bank"} {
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

        # The spare flops take no clock, so they are left out of the centroid.
        set sinks {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                foreach pin {rclk wclk} { lappend sinks [pin_center [$inst findITerm $pin]] }
            } elseif {[$master findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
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
    } else {
        # Each interface has its edge, layers and stretch. Most ports leave the south edge
        # of the spine on the vertical layers, the clocks on the trunk's layer. Warps leave
        # the north edge (over the north banks on one layer only), and the L1 bus crosses
        # the north banks.
        set edges [dict create]
        foreach pattern [concat $clock_ports $south_pin_order] { dict set edges $pattern south }
        foreach pattern $north_pins { dict set edges $pattern north }
        foreach pattern $west_pins { dict set edges $pattern west }
        foreach pattern $east_pins { dict set edges $pattern east }
        set misplaced {}
        set heights [dict create]
        set counts [dict create south 0 north 0 west 0 east 0]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set edge ""
            dict for {pattern side} $edges {
                if {[string match $pattern $name]} { set edge $side; break }
            }
            set pins [$bterm getBPins]
            if {$edge eq "" || ![llength $pins]} { lappend misplaced "$name without [expr {$edge eq "" ? "an interface" : "a pin"}]"; continue }
            set box [lindex [[lindex $pins 0] getBoxes] 0]
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set in_spine [expr {$x0 >= $spine_left - 1e-6 && $x1 <= $spine_right + 1e-6}]
            switch $edge {
                south {
                    set layers [expr {$name in $clock_ports ? [list $clock_pin_layer] : $vertical_pin_layers}]
                    set ok [expr {$y0 < 1e-6 && $in_spine && $layer in $layers}]
                }
                north {
                    set ok [expr {$y1 > $height - 1e-6 && $layer in $vertical_pin_layers && ($in_spine || $layer eq $spread_pin_layer)}]
                }
                west - east {
                    set on_edge [expr {$edge eq "west" ? $x0 < 1e-6 : $x1 > $width - 1e-6}]
                    set ok [expr {$on_edge && $layer eq $l1_pin_layer && $y0 >= $channel_top && $y1 <= $height}]
                    dict set heights $name [expr {($y0 + $y1) / 2}]
                }
            }
            dict incr counts $edge
            if {!$ok} { lappend misplaced [format "%s on %s at %.2f %.2f" $name $layer $x0 $y0] }
        }
        verdict [expr {![llength $misplaced]}] "pin side" \
            [expr {[llength $misplaced] ? "[llength $misplaced] off their edge or layer: [join [lrange $misplaced 0 5] {, }]" : \
                [format "south %d, north %d, west %d, east %d, each on its edge and layers" {*}[dict values $counts]]}]

        set west_prefix [string trimright [lindex $west_pins 0] *]
        set east_prefix [string trimright [lindex $east_pins 0] *]
        set uneven {}
        dict for {name y} $heights {
            if {![string match $west_prefix* $name]} continue
            set twin [string map [list $west_prefix $east_prefix] $name]
            if {![dict exists $heights $twin] || abs([dict get $heights $twin] - $y) > 1e-6} { lappend uneven $name }
        }
        verdict [expr {![llength $uneven] && [dict get $counts west] == [dict get $counts east]}] "L1 heights" \
            "[dict get $counts west] bits in, [dict get $counts east] out, [llength $uneven] at another height than their twin"
    }

    # A signal pin must not touch a supply shape of its own layer.
    set pin_boxes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend pin_boxes [[$box getTechLayer] getName] [list [$bterm getName] [box_um $box]]
            }
        }
    }
    set shorted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || ![dict exists $pin_boxes [[$wire getTechLayer] getName]]} continue
                set shape [box_um $wire]
                foreach entry [dict get $pin_boxes [[$wire getTechLayer] getName]] {
                    if {[overlaps [lindex $entry 1] $shape]} { lappend shorted [lindex $entry 0] }
                }
            }
        }
    }
    verdict [expr {![llength $shorted]}] "pins off supplies" \
        [expr {[llength $shorted] ? "on a supply shape: [join [lrange [lsort -unique $shorted] 0 5] {, }]" : "no signal pin on a supply shape"}]

    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    verdict [expr {$supply_layers eq [list $supply_layer]}] "supply pins" "on [join $supply_layers {, }]"

    # SPARES
    # A group is named spare_rROW_cCOLUMN_KIND_N and holds the mix of the flow's
    # spares.tcl in its order. DEF has no FIRM status and writes it as FIXED, and it
    # does not keep don't-touch at all.
    source flow/common/spares.tcl
    set mix [dict create]
    set kind_counts [dict create]
    foreach {kind cell} $spare_kinds {
        set number [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
        dict set kind_counts $kind [expr {$number + 1}]
        dict set mix ${kind}_$number ${cell}_ASAP7_75t_$vt_first
    }
    set group_width [spare_width]
    set spare_groups [dict create]
    set stray_spares {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[regexp {^spare_r(\d+)_c(\d+)_([a-z0-9]+_\d+)$} [$inst getName] -> group_row group_column member]} {
            dict set spare_groups [list $group_row $group_column] $member $inst
        } else {
            lappend stray_spares [$inst getName]
        }
    }
    set wrong_mix {}
    dict for {key members} $spare_groups {
        set faults {}
        dict for {member master} $mix {
            if {![dict exists $members $member]} {
                lappend faults "no $member"
            } elseif {[[[dict get $members $member] getMaster] getName] ne $master} {
                lappend faults "$member is [[[dict get $members $member] getMaster] getName]"
            }
        }
        foreach member [dict keys $members] {
            if {![dict exists $mix $member]} { lappend faults "extra $member" }
        }
        if {[llength $faults]} { lappend wrong_mix "r[lindex $key 0] c[lindex $key 1] [join $faults {, }]" }
    }
    set group_count [dict size $spare_groups]
    verdict [expr {$group_count > 0 && ![llength $wrong_mix] && ![llength $stray_spares]}] "spare groups" \
        [format "%d groups of %d cells, %d with another mix%s, %d spare names outside a group%s" $group_count \
            [dict size $mix] [llength $wrong_mix] [expr {[llength $wrong_mix] ? " ([join [lrange $wrong_mix 0 2] {; }])" : ""}] \
            [llength $stray_spares] [expr {[llength $stray_spares] ? " ([join [lrange $stray_spares 0 3] {, }])" : ""}]]

    # Each group runs from its TIELO in one row, its cells abutted in the mix's order,
    # fixed and in the row's orientation, and no other cell overlaps it.
    set group_spans [dict create]
    set moved {}
    set loose {}
    dict for {key members} $spare_groups {
        if {[dict size $members] != [dict size $mix]} continue
        set cells [lmap member [dict keys $mix] { dict get $members $member }]
        set start [[lindex $cells 0] getBBox]
        set group_row_object [row_at [$start xMin] [$start yMin]]
        set next [$start xMin]
        set in_order [expr {$group_row_object ne "NULL"}]
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMin] != $next || [$box yMin] != [$start yMin]} { set in_order 0 }
            if {$group_row_object ne "NULL" && [$inst getOrient] ne [$group_row_object getOrient]} { set in_order 0 }
            if {[$inst getPlacementStatus] ni {FIRM FIXED}} { lappend loose [$inst getName] }
            set next [$box xMax]
        }
        if {$group_row_object ne "NULL" && $next > [[$group_row_object getBBox] xMax]} { set in_order 0 }
        if {!$in_order} { lappend moved "r[lindex $key 0] c[lindex $key 1]"; continue }
        dict set group_spans $key [list [$start xMin] [$start yMin] $next $group_row_object]
    }
    set spans_by_y [dict create]
    dict for {key span} $group_spans { dict lappend spans_by_y [lindex $span 1] [list [lindex $span 0] [lindex $span 2] $key] }
    set overlapped {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![dict exists $spans_by_y [$box yMin]]} continue
        foreach span [dict get $spans_by_y [$box yMin]] {
            lassign $span x0 x1 key
            if {[$box xMin] < $x1 && [$box xMax] > $x0} { lappend overlapped "[$inst getName] on r[lindex $key 0] c[lindex $key 1]" }
        }
    }
    verdict [expr {$group_count > 0 && ![llength $moved] && ![llength $loose] && ![llength $overlapped]}] "spare placement" \
        [format "%d groups abutted in one row in the mix's order, %d otherwise%s, %d cells not fixed%s, %d cells overlapping a group%s" \
            [dict size $group_spans] [llength $moved] [expr {[llength $moved] ? " ([join [lrange $moved 0 3] {, }])" : ""}] \
            [llength $loose] [expr {[llength $loose] ? " ([join [lrange $loose 0 3] {, }])" : ""}] \
            [llength $overlapped] [expr {[llength $overlapped] ? " ([join [lrange $overlapped 0 3] {, }])" : ""}]]

    # GRID
    # A bank whose middle columns stand above rows of the second band has a grid in
    # each box of its bands: the strip before each directory column that holds two
    # groups side by side, the second band, and the rows under each middle column. The
    # box's points are centred on it 25 um apart (the specification's pitch), and each
    # point is covered by one group, in the row that holds the point.
    if {$level eq "hsr_bank" && [llength $bank_stack_height]} {
        set spare_pitch 25.0
        set width_um [um $group_width]
        set row_height [um [$site getHeight]]
        set site_width [um [$site getWidth]]
        set macro_boxes [lmap inst $macros { box_um [$inst getBBox] }]
        set east_column [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 0 }]]
        set middle [lsort -real -index 0 [lmap box $macro_boxes { expr {[lindex $box 0] < $east_column - 1e-6 ? $box : [continue]} }]]
        set spans {}
        foreach box $middle {
            lassign $box x0 y0 x1
            if {[llength $spans] && $x0 <= [lindex $spans end 1] + 1e-6} {
                lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
            } else {
                lappend spans [list $x0 $x1]
            }
        }
        set spans [lmap span $spans { list [expr {floor(([lindex $span 0] - $macro_halo_x) / $site_width + 1e-6) * $site_width}] \
            [expr {ceil(([lindex $span 1] + $macro_halo_x) / $site_width - 1e-6) * $site_width}] }]
        set stack_bottom [tcl::mathfunc::min {*}[lmap box $middle { lindex $box 1 }]]
        set free_top [expr {floor(($stack_bottom - $macro_halo_y) / $row_height + 1e-6) * $row_height}]
        set east_edge [expr {floor(($east_column - $macro_halo_x) / $site_width + 1e-6) * $site_width}]
        set boxes {}
        set strip_left 0.0
        foreach span $spans {
            lappend boxes [list $strip_left 0.0 [lindex $span 0] $height]
            set strip_left [lindex $span 1]
        }
        lappend boxes [list $strip_left 0.0 $east_edge $height]
        if {$free_top > 0} {
            foreach span $spans { lappend boxes [list {*}[lrange $span 0 0] 0.0 [lindex $span 1] $free_top] }
        }
        set points {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 < 2 * $width_um} continue
            set columns [expr {max(1, int(floor(($x1 - $x0 - $width_um) / $spare_pitch)) + 1)}]
            set rows [expr {max(1, int(floor(($y1 - $y0 - $width_um) / $spare_pitch)) + 1)}]
            for {set row 0} {$row < $rows} {incr row} {
                for {set column 0} {$column < $columns} {incr column} {
                    lappend points [list [expr {($x0 + $x1) / 2.0 + ($column - ($columns - 1) / 2.0) * $spare_pitch}] \
                        [expr {($y0 + $y1) / 2.0 + ($row - ($rows - 1) / 2.0) * $spare_pitch}]]
                }
            }
        }
        set grid_faults {}
        set covered [dict create]
        foreach point $points {
            lassign $point px py
            set found ""
            dict for {key span} $group_spans {
                lassign $span x0 y0 x1
                if {$px >= [um $x0] - 1e-6 && $px <= [um $x1] + 1e-6 && $py >= [um $y0] - 1e-6 && $py < [um $y0] + $row_height} {
                    set found $key
                    break
                }
            }
            if {$found eq ""} {
                lappend grid_faults [format "no group at %.3f %.3f" $px $py]
            } else {
                dict set covered $found 1
            }
        }
        dict for {key span} $group_spans {
            if {![dict exists $covered $key]} { lappend grid_faults "r[lindex $key 0] c[lindex $key 1] covers no point" }
        }
        verdict [expr {$group_count > 0 && $group_count == [llength $points] && ![llength $grid_faults]}] "spare grid" \
            [format "%d points in %d boxes of the bands at %.0f um, %d groups%s" [llength $points] [llength $boxes] $spare_pitch \
                $group_count [expr {[llength $grid_faults] ? "; [llength $grid_faults] off: [join [lrange $grid_faults 0 3] {; }]" : ""}]]
    } else {
        # GRID
        # Rows of groups that hold the same columns make one grid, and its pitches are
        # taken from its first and last rows and columns. The rows of a grid stand at equal
        # steps within a cell row, centred on the die's height, as many as fit. A column's
        # stretch is where every row of its grid has sites under it, and the columns of one
        # stretch are centred on it at equal steps, as many as fit. Each group covers its
        # point. A stretch of one column is measured at the pitch of its grid's other
        # stretches, or else at its row pitch.
        set row_columns [dict create]
        foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $spare_groups]]] {
            dict lappend row_columns [lindex $key 0] [lindex $key 1]
        }
        set grid_faults {}
        set name_rows [lsort -integer [dict keys $row_columns]]
        if {$name_rows ne [count_up [llength $name_rows]]} { lappend grid_faults "rows named [join $name_rows { }]" }
        set sections [dict create]
        dict for {name_row columns} $row_columns {
            set columns [lsort -integer $columns]
            if {$columns ne [count_up [llength $columns]]} { lappend grid_faults "row $name_row has columns [join $columns { }]" }
            dict lappend sections $columns $name_row
        }
        set width_um [um $group_width]
        set row_height [um [$site getHeight]]
        set worst_offset 0.0
        set grid_names {}
        dict for {columns section_rows} $sections {
            # rows
            set centres {}
            foreach name_row $section_rows {
                set ys [lsort -unique [lmap column $columns {
                    expr {[dict exists $group_spans [list $name_row $column]] ? [lindex [dict get $group_spans [list $name_row $column]] 1] : [continue]}
                }]]
                if {[llength $ys] > 1} { lappend grid_faults "row $name_row stands in [llength $ys] cell rows" }
                lappend centres [expr {[llength $ys] ? [um [lindex $ys 0]] + $row_height / 2 : ""}]
            }
            set row_count [llength $section_rows]
            set pitch_y ""
            if {$row_count > 1 && "" ni $centres} {
                set pitch_y [expr {([lindex $centres end] - [lindex $centres 0]) / ($row_count - 1)}]
                set fit [expr {$pitch_y > 0 ? max(1, int(floor(($height - $width_um) / $pitch_y)) + 1) : 0}]
                if {$fit != $row_count} {
                    lappend grid_faults [format "%d rows of columns %s at %.3f um, %d fit in the height" $row_count [join $columns { }] $pitch_y $fit]
                }
                set index 0
                foreach name_row $section_rows centre $centres {
                    set ideal_y [expr {$height / 2 + ($index - ($row_count - 1) / 2.0) * $pitch_y}]
                    incr index
                    if {abs($centre - $ideal_y) > $row_height} {
                        lappend grid_faults [format "row %d at y %.3f, its point at %.3f" $name_row $centre $ideal_y]
                    }
                }
            }

            # columns
            set stretches [dict create]
            foreach column $columns {
                set low ""
                set high ""
                foreach name_row $section_rows {
                    set key [list $name_row $column]
                    if {![dict exists $group_spans $key]} continue
                    set row_box [[lindex [dict get $group_spans $key] 3] getBBox]
                    set low [expr {$low eq "" ? [um [$row_box xMin]] : max($low, [um [$row_box xMin]])}]
                    set high [expr {$high eq "" ? [um [$row_box xMax]] : min($high, [um [$row_box xMax]])}]
                }
                if {$low ne ""} { dict lappend stretches [list $low $high] $column }
            }
            set column_pitches [dict create]
            dict for {stretch stretch_columns} $stretches {
                if {[llength $stretch_columns] < 2} continue
                set ends {}
                foreach column [list [lindex $stretch_columns 0] [lindex $stretch_columns end]] {
                    set sum 0.0
                    set count 0
                    foreach name_row $section_rows {
                        if {![dict exists $group_spans [list $name_row $column]]} continue
                        lassign [dict get $group_spans [list $name_row $column]] x0 y0 x1
                        set sum [expr {$sum + ([um $x0] + [um $x1]) / 2}]
                        incr count
                    }
                    lappend ends [expr {$sum / $count}]
                }
                dict set column_pitches $stretch [expr {([lindex $ends 1] - [lindex $ends 0]) / ([llength $stretch_columns] - 1)}]
            }
            set pitch_x [expr {[dict size $column_pitches] ? [lindex [dict values $column_pitches] 0] : $pitch_y}]
            dict for {stretch stretch_columns} $stretches {
                lassign $stretch low high
                set pitch [expr {[dict exists $column_pitches $stretch] ? [dict get $column_pitches $stretch] : $pitch_x}]
                set fit [expr {$pitch ne "" && $pitch > 0 ? max(1, int(floor(($high - $low - $width_um) / $pitch)) + 1) : [llength $stretch_columns]}]
                if {$fit != [llength $stretch_columns] || $stretch_columns ne [lsort -integer $stretch_columns]} {
                    lappend grid_faults [format "columns %s at x %.3f to %.3f, %d fit" [join $stretch_columns { }] $low $high $fit]
                }
                set position 0
                foreach column $stretch_columns {
                    set ideal_x [expr {($low + $high) / 2 + ([llength $stretch_columns] > 1 ? ($position - ([llength $stretch_columns] - 1) / 2.0) * $pitch : 0)}]
                    incr position
                    foreach name_row $section_rows {
                        set key [list $name_row $column]
                        if {![dict exists $group_spans $key]} continue
                        lassign [dict get $group_spans $key] x0 y0 x1
                        set worst_offset [expr {max($worst_offset, abs(([um $x0] + [um $x1]) / 2 - $ideal_x))}]
                        if {$ideal_x < [um $x0] - 1e-6 || $ideal_x > [um $x1] + 1e-6} {
                            lappend grid_faults [format "r%d c%d at x %.3f to %.3f, its point at %.3f" {*}$key [um $x0] [um $x1] $ideal_x]
                        }
                    }
                }
            }
            set pitches [lmap pitch [dict values $column_pitches] { format "%.2f across" $pitch }]
            if {$pitch_y ne ""} { set pitches [linsert $pitches 0 [format "%.2f up" $pitch_y]] }
            lappend grid_names [format "%d by %d at %s um" $row_count [llength $columns] [join $pitches { and }]]
        }
        verdict [expr {$group_count > 0 && ![llength $grid_faults]}] "spare grid" \
            [format "%s, centres within %.2f um of their points%s" [join $grid_names {, }] $worst_offset \
                [expr {[llength $grid_faults] ? "; [llength $grid_faults] off: [join [lrange $grid_faults 0 3] {; }]" : ""}]]
    }

    # TIES
    # A free spare has every input on a tie of its own group, the NAND2, AND2 and NAND4
    # on the high one, and every output open. An ECO may take a cell's inputs off the
    # ties and its outputs into the logic, which makes the cell used. A cell whose
    # inputs were moved while its outputs stay open, or with an input left open or on
    # another group's tie, is a fault.
    set used {}
    set pin_faults {}
    set spare_flops {}
    dict for {key members} $spare_groups {
        set prefix spare_r[lindex $key 0]_c[lindex $key 1]
        set low [$block findNet ${prefix}_low]
        set high [$block findNet ${prefix}_high]
        if {$low eq "NULL" || $high eq "NULL"} { lappend pin_faults "$prefix without its tie nets"; continue }
        dict for {member inst} $members {
            set kind [regsub {_\d+$} $member {}]
            set name [$inst getName]
            if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend spare_flops $inst }
            if {$kind in {tielo tiehi}} {
                set own [expr {$kind eq "tielo" ? $low : $high}]
                set iterm [output_of $inst]
                if {$iterm eq "" || [$iterm getNet] ne $own} { lappend pin_faults "$name off [$own getName]"; continue }
                set outside [llength [$own getBTerms]]
                foreach other [$own getITerms] {
                    if {![string match ${prefix}_* [[$other getInst] getName]]} { incr outside }
                }
                if {$outside} { lappend used $name }
                continue
            }
            set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
            set on_signal 0
            set wrong_tie 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                set pin "$name/[[$iterm getMTerm] getName]"
                if {$net eq "NULL"} {
                    lappend pin_faults "$pin open"
                } elseif {$net eq $low || $net eq $high} {
                    if {$net ne $tie} { set wrong_tie 1 }
                } elseif {[regexp {^spare_r\d+_c\d+_(low|high)$} [$net getName]]} {
                    lappend pin_faults "$pin on [$net getName]"
                } else {
                    set on_signal 1
                }
            }
            set driving 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && ![is_open $iterm]} { set driving 1 }
            }
            if {$on_signal && !$driving} { lappend pin_faults "$name has inputs on signal nets and drives nothing" }
            if {$wrong_tie && !$on_signal && !$driving} { lappend pin_faults "$name on the other tie" }
            if {$on_signal || $driving} { lappend used $name }
        }
    }
    verdict [expr {$group_count > 0 && ![llength $pin_faults]}] "spare ties" \
        [format "%d cells, %d used%s, %d faults%s" [expr {$group_count * [dict size $mix]}] [llength $used] \
            [expr {[llength $used] ? " ([join [lrange $used 0 3] {, }])" : ""}] [llength $pin_faults] \
            [expr {[llength $pin_faults] ? " ([join [lrange $pin_faults 0 3] {; }])" : ""}]]

    # Scan never reaches a spare. No spare SI is driven by a port or a scan flop, and no
    # spare output, a tie's own group flop aside, reaches a scan input or a scan port.
    set scan_faults {}
    foreach inst $spare_flops {
        set source [chain_source [[$inst findITerm SI] getNet]]
        if {$source ne ""} { lappend scan_faults "[$inst getName]/SI from $source" }
    }
    dict for {key members} $spare_groups {
        set prefix spare_r[lindex $key 0]_c[lindex $key 1]
        dict for {member inst} $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach load [chain_loads [$iterm getNet]] {
                    lassign $load kind target
                    if {$kind eq "flop" && $member eq "tielo_0" && [$target getName] eq "${prefix}_flop_0"} continue
                    lappend scan_faults "[$inst getName] reaches [expr {$kind eq "port" ? $target : "[$target getName]/SI"}]"
                }
            }
        }
    }
    verdict [expr {$group_count > 0 && ![llength $scan_faults]}] "spare scan" \
        [expr {[llength $scan_faults] ? "[llength $scan_faults] faults: [join [lrange $scan_faults 0 3] {; }]" : \
            "[llength $spare_flops] spare flops, none on a chain, no spare output reaching a scan input or port"}]

    # SCAN CHAINS
    set scan_flops [dict create]
    set plain 0
    # Spare flops are left out by name, as the spares item judges them.
    set left_out 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            if {[$master findMTerm SI] ne "NULL"} { incr left_out }
            continue
        }
        if {[dict exists $scan_twins [$master getName]]} { incr plain }
        if {[$master findMTerm SI] ne "NULL"} { dict set scan_flops $inst 0 }
    }
    # A level may start its own chains at a higher port bit, and one clock may have a
    # chain of its own, the last.
    set first [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
    set chain_faults {}
    set lengths {}
    set by_clock [dict create]
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set bit [expr {$first + $k}]
        set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
        set length 0
        set clocks {}
        set end ""
        while {1} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} { set end "[llength $loads] loads after $length flops"; break }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} { set end $target; break }
            if {![dict exists $scan_flops $target]} { set end "the spare [$target getName]"; break }
            if {[dict get $scan_flops $target]} { set end "a loop at [$target getName]"; break }
            dict set scan_flops $target 1
            incr length
            lappend clocks [source_port [[$target findITerm CLK] getNet]]
            set net [[$target findITerm QN] getNet]
        }
        if {$end ne "$scan_out_port\[$bit\]"} { lappend chain_faults "chain $bit ends at $end" }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} { lappend chain_faults "chain $bit has clocks {$clocks}" }
        if {[info exists scan_axi_clock] && ($clocks eq [list $scan_axi_clock]) != ($k == $scan_chain_count - 1)} {
            lappend chain_faults "chain $bit has clocks {$clocks}, and only the last is on $scan_axi_clock"
        }
        lappend lengths $length
        dict lappend by_clock [lindex $clocks 0] $length
    }
    set missed 0
    set no_enable 0
    dict for {inst seen} $scan_flops {
        if {!$seen} { incr missed }
        if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable_port} { incr no_enable }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set balanced 1
    dict for {clock group} $by_clock {
        set group_longest [tcl::mathfunc::max {*}$group]
        if {$group_longest - [tcl::mathfunc::min {*}$group] > 0.1 * $group_longest} { set balanced 0 }
    }
    verdict [expr {![llength $chain_faults] && $missed == 0 && $plain == 0 && $no_enable == 0 && $balanced}] \
        "scan chains" [format "%d chains of %d to %d flops, %d flops off every chain, %d plain flops, %d without %s, %d spare flops left out%s" \
            $scan_chain_count $shortest $longest $missed $plain $no_enable $scan_enable_port $left_out \
            [expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]]

    # The chains of each bank pass through the top, bank k on port bits 8k to 8k+7.
    if {[info exists bank_chain_order]} {
        set broken {}
        set chains_per_bank [expr {$first / [llength $bank_chain_order]}]
        for {set k 0} {$k < [llength $bank_chain_order]} {incr k} {
            set bank [lindex $bank_chain_order $k]
            for {set j 0} {$j < $chains_per_bank} {incr j} {
                set bit [expr {$k * $chains_per_bank + $j}]
                set inputs [terminal_loads [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]]
                set outputs [terminal_loads [[[$block findInst $bank] findITerm "$scan_out_port\[$j\]"] getNet]]
                if {$inputs ne [list "$bank/$scan_in_port\[$j\]"] || $outputs ne [list "$scan_out_port\[$bit\]"]} {
                    lappend broken $bit
                }
            }
        }
        verdict [expr {![llength $broken]}] "bank chains" \
            [expr {[llength $broken] ? "broken at port bits [join $broken {, }]" : "$first port bits, each to its own bank chain and back"}]
    }

    # RAIL VIAS
    # Every M1 followpin needs its cuts to M2, and every M2 followpin its cuts up to the
    # straps. A rail without them is fed along bare M1 from its far end, which
    # check_power_grid still counts as connected.
    set bare {}
    set rail_count 0
    foreach net_name {VDD VSS} {
        set cuts [dict create]
        set rails {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    set bottom [[$via getBottomLayer] getName]
                    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    dict lappend cuts "$bottom $y" [expr {([$wire xMin] + [$wire xMax]) / 2}]
                } elseif {[$wire getWireShapeType] eq "FOLLOWPIN" && [[$wire getTechLayer] getName] in {M1 M2}} {
                    lappend rails $wire
                }
            }
        }
        foreach wire $rails {
            incr rail_count
            set key "[[$wire getTechLayer] getName] [expr {([$wire yMin] + [$wire yMax]) / 2}]"
            set found 0
            if {[dict exists $cuts $key]} {
                foreach x [dict get $cuts $key] {
                    if {$x >= [$wire xMin] && $x <= [$wire xMax]} { set found 1; break }
                }
            }
            if {!$found} {
                lappend bare [format "%s %s at y %.3f, x %.3f to %.3f" $net_name [[$wire getTechLayer] getName] \
                    [um [expr {([$wire yMin] + [$wire yMax]) / 2}]] [um [$wire xMin]] [um [$wire xMax]]]
            }
        }
    }
    verdict [expr {$rail_count > 0 && ![llength $bare]}] "rail vias" \
        [expr {[llength $bare] ? "[llength $bare] of $rail_count rails without cuts: [join [lrange $bare 0 3] {; }]" : "$rail_count M1 and M2 rails, each with its cuts"}]

    # ROUTING LAYERS
    set limits [open signoff/$level.limits.toml]
    set text [read $limits]
    close $limits
    regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> top_layer
    regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
    verdict [expr {$max_routing_layer eq $top_layer && $supply_layer eq $top_supply_layer}] "layer settings" \
        "signals up to $max_routing_layer and supplies on $supply_layer, limits $top_layer and $top_supply_layer"
    # Signals stay at or under the top layer, and supplies at or under the top supply layer.
    set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
    set supply_ceiling [[$tech findLayer $top_supply_layer] getRoutingLevel]
    set high {}
    foreach net [$block getNets] {
        set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_ceiling : $ceiling}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    set layer [$via getTopLayer]
                }
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high "[$net getName] on [$layer getName]" }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_ceiling : $ceiling}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high "[$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
    verdict [expr {![llength $high]}] "layers used" \
        [expr {[llength $high] ? "too high: [join [lrange [lsort -unique $high] 0 5] {, }]" : "no signal above $top_layer, no supply above $top_supply_layer"}]
} message]} {
    puts "FAIL the check could not run: $message"
    exit 2
}

if {[llength $failures]} {
    puts "floorplan check of $level: [llength $failures] failed ([join $failures {, }])"
    exit 1
}
puts "floorplan check of $level: passed"
