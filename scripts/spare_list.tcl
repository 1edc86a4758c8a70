set level $::env(SPARE_LEVEL)
set def_file $::env(SPARE_DEF)
set out_file $::env(SPARE_OUT)
source flow/$level/setup.tcl

# A tie is used once its net reaches a pin outside its group, and any other cell once
# an input has left the group's ties or an output reaches a pin.
proc reaches_other {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])}
}

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {![file exists $def_file]} { error "no DEF at $def_file" }
    read_def $def_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Places are the lower left corners, and orientations are named as in DEF.
    set def_orient [dict create R0 N R180 S MX FS MY FN]
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { dict set spares [$inst getName] $inst }
    }
    set lines [list "instance,cell,x_um,y_um,orientation,group,state"]
    set groups [dict create]
    set used 0
    # Groups by row and column, and the cells of a group from west to east.
    set order [lsort -dictionary -index 0 [lsort -integer -index 1 [lmap name [dict keys $spares] {
        list [regsub {_[a-z0-9]+_\d+$} $name {}] [[[dict get $spares $name] getBBox] xMin] $name
    }]]]
    foreach entry $order {
        set name [lindex $entry 2]
        set inst [dict get $spares $name]
        if {![regexp {^(spare_r\d+_c\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} { error "spare $name is in no group" }
        dict incr groups $group
        set ties [list [$block findNet ${group}_low] [$block findNet ${group}_high]]
        set state free
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ni $ties} { set state used }
            if {[$iterm isOutputSignal] && $kind ni {tielo tiehi} && [reaches_other $iterm]} { set state used }
            if {[$iterm isOutputSignal] && $kind in {tielo tiehi}} {
                if {$net ni $ties} { set state used; continue }
                foreach other [$net getITerms] {
                    if {![string match ${group}_* [[$other getInst] getName]]} { set state used }
                }
                if {[llength [$net getBTerms]]} { set state used }
            }
        }
        if {$state eq "used"} { incr used }
        set box [$inst getBBox]
        lappend lines [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [dict get $def_orient [$inst getOrient]] $group $state]
    }
    if {![dict size $groups]} { error "no spare cell in $def_file" }

    set stream [open $out_file w]
    puts $stream [join $lines \n]
    close $stream
    puts [format "spares: %s at %s, %d cells in %d groups, %d used, listed in %s" $level [file tail $def_file] \
        [expr {[llength $lines] - 1}] [dict size $groups] $used $out_file]
} message]} {
    puts "spares: FAIL the spares of $level could not be listed: $message"
    exit 2
}
