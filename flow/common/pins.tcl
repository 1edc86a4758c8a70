# CLOCK PIN
proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The pin goes into the gap between two supply straps, and off any macro: over a macro
# it moves to the middle of the nearest channel in that column.
proc place_clock_pin {port point} {
    global clock_pin_layer strap_offset strap_pitch strap_width strap_spacing macro_halo_x macro_halo_y
    lassign $point x y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set column {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu) - $macro_halo_x}]
        set right [expr {[$box xMax] / double($dbu) + $macro_halo_x}]
        if {$x >= $left && $x <= $right} {
            lappend column [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set column [lsort -real -index 0 $column]
    foreach span $column {
        if {$y >= [lindex $span 0] - $macro_halo_y && $y <= [lindex $span 1] + $macro_halo_y} {
            set best {}
            for {set k 0} {$k < [llength $column] - 1} {incr k} {
                set middle [expr {([lindex $column $k 1] + [lindex $column [expr {$k + 1}] 0]) / 2}]
                if {$best eq "" || abs($middle - $y) < abs($best - $y)} { set best $middle }
            }
            set y $best
            break
        }
    }
    set pair [expr {2 * $strap_width + $strap_spacing}]
    set gap [expr {round(($x - $strap_offset - ($strap_pitch + $pair) / 2) / $strap_pitch)}]
    set x [expr {$strap_offset + $gap * $strap_pitch + ($strap_pitch + $pair) / 2}]
    # The tracks of the layer need not start at its offset in the LEF.
    set layer [[ord::get_db_tech] findLayer $clock_pin_layer]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set offset [expr {double([lindex $tracks 0]) / $dbu}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set y [expr {round($y / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $clock_pin_layer -location [list $x $y]
    return [list $x $y]
}
