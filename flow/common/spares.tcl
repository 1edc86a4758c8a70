# SPARE GROUPS
# A group is one run of abutted cells in a row: its two ties, then small gates of the
# first threshold, then one scan flop. Two NAND4s, two OR2s and two AND2s of
# neighbouring groups make an 8-input OR and an AND2, and the buffers pad hold.
set spare_kinds [list \
    tielo TIELOx1 tiehi TIEHIx1 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 \
    inv INVx2 inv INVx2 buf BUFx2 buf BUFx4 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 \
    nand4 NAND4xp75 flop SDFHx1]

# The inputs of NAND2, AND2 and NAND4 go to the high tie, every other input to the low
# one. The flop's clock, data, scan input and scan enable are all tied low, which
# keeps it off the clock tree and out of every chain.
set spare_high_kinds {nand2 and2 nand4}

proc spare_width {} {
    global spare_kinds vt_first
    set width 0
    foreach {kind cell} $spare_kinds {
        incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt_first] getWidth]
    }
    return $width
}

# The row under y and the leftmost site at or right of x0 from which a run of width
# sites stands clear of every fixed cell, searched outward from x0.
proc spare_site {x0 y width} {
    set block [ord::get_db_block]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x0 >= [$box xMin] && $x0 < [$box xMax]} { set row $candidate; break }
    }
    if {$row eq ""} { error "spares: no row at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y] um" }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set other [$inst getBBox]
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        lappend fixed [list [$other xMin] [$other xMax]]
    }
    set start [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set clear 1
            foreach span $fixed {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} { return [list $row $x] }
        }
    }
    error "spares: no free run of [ord::dbu_to_microns $width] um near [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y] um"
}

# One group centred on the point (in um), named spare_rROW_cCOLUMN_KIND_N. The cells
# are fixed, and all but the flop are don't-touch, since a don't-touch flop stops the
# clock tree builder.
proc spare_group {row_index column_index x y} {
    global spare_kinds spare_high_kinds vt_first
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix spare_r${row_index}_c${column_index}
    set width [spare_width]
    lassign [spare_site [expr {round(($x * 1000) - $width / 2.0)}] [expr {round($y * 1000)}] $width] row x0
    set y0 [[$row getBBox] yMin]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set counts [dict create]
    set cells {}
    foreach {kind cell} $spare_kinds {
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set master [$db findMaster ${cell}_ASAP7_75t_$vt_first]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        incr x0 [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            if {$kind in $spare_high_kinds} { $iterm connect $high } else { $iterm connect $low }
        }
        if {$kind eq "tielo"} { [$inst findITerm L] connect $low }
        if {$kind eq "tiehi"} { [$inst findITerm H] connect $high }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        lappend cells $inst
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $cells
}

# Groups at each point of the grid, as {row column x y} in um.
proc place_spare_groups {points} {
    set count 0
    foreach point $points {
        incr count [llength [spare_group {*}$point]]
    }
    return $count
}

# Points of a grid at the pitches, centred in a box {x0 y0 x1 y1} in um, that leave a
# group's width clear of the box's sides. A box of no height gives one row.
proc spare_grid {box pitch_x pitch_y {first_row 0} {first_column 0}} {
    lassign $box x0 y0 x1 y1
    set width [ord::dbu_to_microns [spare_width]]
    set columns [expr {max(1, int(floor(($x1 - $x0 - $width) / $pitch_x)) + 1)}]
    set rows [expr {max(1, int(floor(($y1 - $y0 - $width) / $pitch_y)) + 1)}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {($x0 + $x1) / 2.0 + ($column - ($columns - 1) / 2.0) * $pitch_x}]
            set y [expr {($y0 + $y1) / 2.0 + ($row - ($rows - 1) / 2.0) * $pitch_y}]
            lappend points [list [expr {$first_row + $row}] [expr {$first_column + $column}] $x $y]
        }
    }
    return $points
}
