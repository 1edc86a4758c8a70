# BAND SPLIT
# Side 0 is the spine-side band and side 1 the second band. Registers and clock gates
# take their side from their name, and each macro and port from the side its pins face.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc cell_area {inst} { master_area [$inst getMaster] }

proc named_sides {patterns} {
    set sides [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set side 0
        dict for {band band_list} $patterns {
            foreach pattern $band_list {
                if {[string match $pattern $name]} { dict set sides $inst $side; break }
            }
            if {[dict exists $sides $inst]} break
            incr side
        }
    }
    return $sides
}

# Each net of up to fanout pins becomes an edge of the split, with a count of its fixed
# terminals on each side and a list of its free cells. Wider nets are buffered later
# and cross once whatever the split.
proc split_nets {fixed macro_sides fanout} {
    global split_count split_cells split_nets_of
    set split_count [dict create]
    set split_cells [dict create]
    set split_nets_of [dict create]
    set edge 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2 || $pins > $fanout} continue
        set counts [list [llength [$net getBTerms]] 0]
        set free {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $macro_sides $inst]} {
                lset counts [dict get $macro_sides $inst] [expr {[lindex $counts [dict get $macro_sides $inst]] + 1}]
            } elseif {[dict exists $fixed $inst]} {
                lset counts [dict get $fixed $inst] [expr {[lindex $counts [dict get $fixed $inst]] + 1}]
            } elseif {$inst ni $free} {
                lappend free $inst
            }
        }
        if {![llength $free]} continue
        dict set split_count $edge $counts
        dict set split_cells $edge $free
        foreach inst $free { dict lappend split_nets_of $inst $edge }
        incr edge
    }
}

# Counts of an edge with its free cells on their sides, as far as those are known.
proc edge_counts {edge sides} {
    global split_count split_cells
    set counts [dict get $split_count $edge]
    foreach inst [dict get $split_cells $edge] {
        if {![dict exists $sides $inst]} continue
        set side [dict get $sides $inst]
        lset counts $side [expr {[lindex $counts $side] + 1}]
    }
    return $counts
}

proc cut_edges {counts} {
    set cut 0
    dict for {edge pair} $counts {
        if {[lindex $pair 0] && [lindex $pair 1]} { incr cut }
    }
    return $cut
}

# The free cells start on the side of most of their neighbours, as far as those are
# known, and the rest on the second band.
proc first_sides {fixed} {
    global split_cells split_nets_of
    set sides $fixed
    set pending [dict keys $split_nets_of]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            set votes {0 0}
            foreach edge [dict get $split_nets_of $inst] {
                set counts [edge_counts $edge $sides]
                lset votes 0 [expr {[lindex $votes 0] + [lindex $counts 0]}]
                lset votes 1 [expr {[lindex $votes 1] + [lindex $counts 1]}]
            }
            if {[lindex $votes 0] + [lindex $votes 1] == 0} { lappend next $inst; continue }
            dict set sides $inst [expr {[lindex $votes 0] > [lindex $votes 1] ? 0 : 1}]
        }
        if {[llength $next] == [llength $pending]} break
        set pending $next
    }
    foreach inst $pending { dict set sides $inst 1 }
    return $sides
}

# A pass moves the free cells one at a time, always the move that saves most crossing
# nets within the area bounds of side 0, and locks each cell that moved (Fiduccia and
# Mattheyses). It gives up 5,000 moves past its best, where 1,000 and 20,000 ended at
# the same cut, and takes back the moves after the best. A split that starts outside
# the bounds takes the best moves towards them, and only a split within them counts
# as a best.
proc split_pass {sides_name counts_name area_name low high} {
    global split_cells split_nets_of
    upvar $sides_name sides $counts_name counts $area_name area
    set gains [dict create]
    set buckets [dict create]
    dict for {inst edges} $split_nets_of {
        set side [dict get $sides $inst]
        set gain 0
        foreach edge $edges {
            set pair [dict get $counts $edge]
            if {[lindex $pair $side] == 1} { incr gain }
            if {[lindex $pair [expr {1 - $side}]] == 0} { incr gain -1 }
        }
        dict set gains $inst $gain
        dict set buckets $gain $inst 1
    }
    set locked [dict create]
    set moves {}
    set total 0
    set best [expr {$area >= $low && $area <= $high ? 0 : -1e9}]
    set best_length 0
    while {[llength $moves] - $best_length < 5000 || $best == -1e9} {
        set chosen ""
        foreach gain [lsort -integer -decreasing [dict keys $buckets]] {
            dict for {inst _} [dict get $buckets $gain] {
                set size [cell_area $inst]
                set moved [expr {[dict get $sides $inst] ? $area + $size : $area - $size}]
                if {$moved >= $low && $moved <= $high} { set chosen $inst; break }
                if {($area < $low && $moved > $area) || ($area > $high && $moved < $area)} { set chosen $inst; break }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} break
        set from [dict get $sides $chosen]
        set to [expr {1 - $from}]
        dict unset buckets [dict get $gains $chosen] $chosen
        if {![dict size [dict get $buckets [dict get $gains $chosen]]]} { dict unset buckets [dict get $gains $chosen] }
        dict set locked $chosen 1
        foreach edge [dict get $split_nets_of $chosen] {
            set pair [dict get $counts $edge]
            set before_from [lindex $pair $from]
            set before_to [lindex $pair $to]
            lset pair $from [expr {$before_from - 1}]
            lset pair $to [expr {$before_to + 1}]
            dict set counts $edge $pair
            foreach other [dict get $split_cells $edge] {
                if {$other eq $chosen || [dict exists $locked $other]} continue
                set side [dict get $sides $other]
                set delta 0
                if {$before_to == 0} { incr delta }
                if {$before_to == 1 && $side == $to} { incr delta -1 }
                if {$before_from == 1} { incr delta -1 }
                if {$before_from == 2 && $side == $from} { incr delta }
                if {!$delta} continue
                set old [dict get $gains $other]
                dict unset buckets $old $other
                if {![dict size [dict get $buckets $old]]} { dict unset buckets $old }
                dict set gains $other [expr {$old + $delta}]
                dict set buckets [expr {$old + $delta}] $other 1
            }
        }
        incr total [dict get $gains $chosen]
        dict set sides $chosen $to
        set area [expr {$to ? $area - [cell_area $chosen] : $area + [cell_area $chosen]}]
        lappend moves $chosen
        if {$total > $best && $area >= $low && $area <= $high} {
            set best $total
            set best_length [llength $moves]
        }
    }
    foreach inst [lreverse [lrange $moves $best_length end]] {
        set from [dict get $sides $inst]
        set to [expr {1 - $from}]
        foreach edge [dict get $split_nets_of $inst] {
            set pair [dict get $counts $edge]
            lset pair $from [expr {[lindex $pair $from] - 1}]
            lset pair $to [expr {[lindex $pair $to] + 1}]
            dict set counts $edge $pair
        }
        dict set sides $inst $to
        set area [expr {$to ? $area - [cell_area $inst] : $area + [cell_area $inst]}]
    }
    return $best
}

# Splits the cells between the bands and returns the side of every movable cell.
proc split_bands {patterns macro_sides fanout low_share high_share} {
    global split_count split_nets_of
    set fixed [named_sides $patterns]
    split_nets $fixed $macro_sides $fanout
    set sides [first_sides $fixed]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $sides $inst]} continue
        dict set sides $inst 1
    }
    set counts [dict create]
    dict for {edge _} $split_count { dict set counts $edge [edge_counts $edge $sides] }
    set total 0.0
    set area 0.0
    dict for {inst side} $sides {
        set size [cell_area $inst]
        set total [expr {$total + $size}]
        if {!$side} { set area [expr {$area + $size}] }
    }
    set first [cut_edges $counts]
    while {[split_pass sides counts area [expr {$low_share * $total}] [expr {$high_share * $total}]] > 0} {}
    puts [format "bands: %d registers by name, %d cells split, %d of %d nets across at first, %d after" \
        [dict size $fixed] [dict size $split_nets_of] $first [dict size $counts] [cut_edges $counts]]
    return $sides
}

# CROSSINGS
# Nets with pins on both sides of the middle column, clocks included. The middle column
# is every macro west of the east edge's column.
proc middle_column {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
    }
    set east [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 0 }]]
    set middle [lmap box $boxes { expr {[lindex $box 0] < $east ? $box : [continue]} }]
    list [expr {[tcl::mathfunc::min {*}[lmap box $middle { lindex $box 0 }]] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $middle { lindex $box 1 }]] / double($dbu)}]
}

proc report_crossings {prefix} {
    lassign [middle_column] left right
    set line [format "crossings: %d nets across the middle column at x %.3f to %.3f um" \
        [column_crossings $left $right] $left $right]
    puts $line
    set file [open $prefix.crossings.txt w]
    puts $file $line
    close $file
}

proc column_crossings {left right} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set crossing 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set west 0
        set east 0
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {$x < $left} { set west 1 } elseif {$x > $right} { set east 1 }
        }
        if {$west && $east} { incr crossing }
    }
    return $crossing
}
