set level $::env(MEASURE_LEVEL)
set def_file $::env(MEASURE_DEF)
source flow/$level/setup.tcl

# LIMITS
set hold_share_limit 10.0               ;# percent of the cell area
set slvt_share_limit 25.0               ;# percent of the cells
set utilization_limit [expr {100 * $max_utilization}]

set failures {}
proc figure {name value limit} {
    set ok [expr {$value <= $limit}]
    puts [format "measure: %s %.1f %.1f %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { lappend ::failures $name }
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# The hold repair inserts cells with one signal input and one signal output.
proc is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {![file exists $def_file]} { error "no DEF at $def_file" }
    read_def $def_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # INSTANCES BY KIND
    # The hold repair names its buffers hold and a number. A plain prefix match would
    # also take flops of the RTL such as u_walker/hold_page_q. The spare groups are
    # counted apart, out of the hold and threshold shares.
    set spare_cells 0
    set spare_area 0.0
    set spare_groups {}
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set slvt_cells 0
    set hold_buffers 0
    set hold_area 0.0
    set strangers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [area_um2 $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        switch -glob [$master getType] {
            CORE_SPACER { continue }
            CORE_WELLTAP - ENDCAP* {
                set tap_area [expr {$tap_area + $area}]
                continue
            }
            CORE - CORE_TIEHIGH - CORE_TIELOW {}
            default { error "[$inst getName] is a [$master getName] of class [$master getType]" }
        }
        if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> group]} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
            lappend spare_groups $group
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt_cells }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            if {![is_buffer $master]} { lappend strangers "[$inst getName] ([$master getName])" }
            incr hold_buffers
            set hold_area [expr {$hold_area + $area}]
        }
    }
    if {$cells == 0} { error "no standard cells in $def_file" }
    if {[llength $strangers]} { error "hold repair names on cells that are not buffers: [join [lrange $strangers 0 5] {, }]" }

    # The level's own area is its core outside the macros, which at the top are the banks.
    set core [$block getCoreArea]
    set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
    if {$free_area <= 0} { error "no core area outside the macros" }

    puts [format "cells: %s at %s, %d cells of %.1f um2, %d hold buffers of %.1f um2, %d SLVT, taps %.1f um2, free core %.1f um2" \
        $level [file tail $def_file] $cells $cell_area $hold_buffers $hold_area $slvt_cells $tap_area $free_area]
    puts [format "measure spares of %s: %d cells of %.1f um2 in %d groups, %.1f%% of the free core" $level $spare_cells \
        $spare_area [llength [lsort -unique $spare_groups]] [expr {100 * $spare_area / $free_area}]]

    # FIGURES
    # The cells with the spares are held to what the free core takes at the
    # utilization limit, less the taps. The shares count the level's own cells alone.
    figure cell_area_um2 [expr {$cell_area + $spare_area}] [expr {$utilization_limit / 100 * $free_area - $tap_area}]
    figure hold_area_um2 $hold_area [expr {$hold_share_limit / 100 * $cell_area}]
    figure hold_area_pct [expr {100 * $hold_area / $cell_area}] $hold_share_limit
    figure slvt_cells_pct [expr {100.0 * $slvt_cells / $cells}] $slvt_share_limit
    figure utilization_pct [expr {100 * ($cell_area + $spare_area + $tap_area) / $free_area}] $utilization_limit
    figure utilization_without_spares_pct [expr {100 * ($cell_area + $tap_area) / $free_area}] $utilization_limit
} message]} {
    puts "measure: FAIL the cells of $level could not be measured: $message"
    exit 2
}

if {[llength $failures]} {
    puts "measure cells of $level: [llength $failures] over the limit ([join $failures {, }])"
    exit 1
}
puts "measure cells of $level: passed"
