# STAGE REPORTS
proc report_stage_timing {prefix} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set line [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    puts "timing: $line"
    set file [open $prefix.timing.txt w]
    puts $file $line
    close $file
}

# Cells by threshold, and utilization of the core outside the macros.
proc report_stage_cells {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set line [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%, SLVT %.1f%%, LVT %.1f%%" \
        $cells $cell_area $macro_area [expr {100 * $cell_area / ($core_area - $macro_area)}] \
        [expr {100.0 * [count_of $counts SL] / $cells}] [expr {100.0 * [count_of $counts L] / $cells}]]
    puts "cells: $line"
    set file [open $prefix.cells.txt w]
    puts $file $line
    close $file
}

proc count_of {counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }
