# TAPS
proc tap_rows {tap} {
    set rows {}
    set block [ord::get_db_block]
    foreach row [$block getRows] { dict set rows [$row getName] {} }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap} continue
        set y [lindex [$inst getLocation] 1]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$y == [$box yMin] && [lindex [$inst getLocation] 0] >= [$box xMin] && [lindex [$inst getLocation] 0] < [$box xMax]} {
                dict lappend rows [$row getName] $inst
            }
        }
    }
    return $rows
}

proc rows_without_tap {tap} {
    set missing {}
    dict for {row taps} [tap_rows $tap] {
        if {![llength $taps]} { lappend missing $row }
    }
    return $missing
}
