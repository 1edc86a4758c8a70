source flow/hsr_top/setup.tcl
source flow/common/report.tcl
source flow/common/extraction.tcl
source flow/hsr_top/clocks.tcl

# CORNERS AND MODES
# Each corner has the bank's view of that corner.
set_thread_count $::env(THREADS)
define_corners slow fast
set kit_macro_libs [lsearch -all -inline -not -glob $macro_libs $block_dir/*]
set corner_libs [dict create]
foreach {corner kit} {slow SS fast FF} {
    dict set corner_libs $corner [concat [kit_libs $kit] $kit_macro_libs $block_dir/${block_master}_$kit.lib]
}
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $build_dir/route.odb
set ::clock_tree_built 1

# Each SDC is read into a mode of its own, so that neither sees the other's
# constraints, and each scene is judged alone. The first mode takes over the corners'
# scenes, which the clock report knows by name, and the shift mode gets a scene at
# each corner. Repair sees all four.
read_sdc -mode func [dict get $sdc_files func]
read_sdc -mode shift [dict get $sdc_files shift]
set scenes [dict create {func slow} slow {func fast} fast]
dict for {corner libs} $corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
    dict set scenes [list shift $corner] shift_$corner
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5

proc write_lines {file lines} {
    puts [join $lines \n]
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

# The router writes its report even when it is empty, so a missing one is an error.
proc violation_count {file} {
    set input [open $file]
    set count [llength [regexp -all -inline -line {^violation type} [read $input]]]
    close $input
    return $count
}

# EXTRACTION
# The stage judges, repairs and saves parasitics extracted as the sign-off extracts
# them (flow/common/extraction.tcl). The port budgets count from a register that the
# constraints choose, when they are read, at the mean clock arrival of the timing then
# at hand, so they are read again on each extraction (see the route stage).
proc extract {name} {
    extract_as_signoff $name
    read_sdc -mode func [dict get $::sdc_files func]
    read_sdc -mode shift [dict get $::sdc_files shift]
}

# JUDGEMENT
# An end under the margin counts as a finding and is repaired. Only negative slack
# and broken limits fail the stage, since a hold end between 0 and the margin still
# passes sign-off.
set setup_margin 0
set hold_margin 5

proc judge {} {
    global scenes setup_margin hold_margin
    set parts {}
    set findings {}
    set failures 0
    dict for {label name} $scenes {
        set scene [sta::find_scene $name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        lappend parts [format "%s setup %.1f ps hold %.1f ps" $label $setup $hold]
        if {$setup < $setup_margin} { lappend findings "$label setup" }
        if {$hold < $hold_margin} { lappend findings "$label hold" }
        if {$setup < 0 || $hold < 0} { incr failures }
    }
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    if {$slews} { lappend findings slew }
    if {$loads} { lappend findings capacitance }
    incr failures [expr {$slews + $loads}]
    lappend parts [format "%d slew and %d capacitance violations" $slews $loads]
    list [join $parts ", "] $findings $failures
}

proc under_margins {findings} {
    if {![llength $findings]} { return "nothing under the margins" }
    return "under the margins: [join $findings ", "]"
}

extract route
lassign [judge] before findings failures
set summary [list "eco before: $before, [under_margins $findings]"]

# LAYOUT RECORD
# Cells by master, place and orientation, and nets by their pins, to find what the
# repair changed.
proc cell_record {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_record {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# The thresholds of a cell share its footprint and pins, so a swap between them
# keeps its place and wires.
proc footprint {master_name} { regsub {_ASAP7_75t_(R|L|SL)$} $master_name "" }

# DETAILED ROUTE
# An ECO's route can stop on a pin without an access point (DRT-1231), on a net that
# the repair never touched. Those nets lose their wires too, and the route runs once
# more.
proc route_eco {} {
    global build_dir
    set log $build_dir/eco.route.log
    if {![catch {tee -file $log [list detailed_route -output_drc $build_dir/eco.drc.rpt]} message]} { return }
    if {$message ne "DRT-1231"} { error $message }
    set input [open $log]
    set text [read $input]
    close $input
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s,;()]+/[^\s,;()]+} $text] {
        set word [string trim $word {.:'"`}]
        set iterm [$block findITerm $word]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        lappend nets $net
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} { error "eco: DRT-1231 names no pin of a net, see $log" }
    puts "eco: [llength $nets] nets without pin access lose their wires and are routed again"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco.drc.rpt
}

# Plain fillers of each threshold, as in the route stage.
set fill_cells [concat {*}[lmap vt $vt_list { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]

# NO REPAIR
# The extraction leaves the router's patches in place, so the database saved after it
# is the routed one (its DEF equals the route stage's).
file delete -force $build_dir/eco.drc.rpt
if {![llength $findings]} {
    detailed_route -check_only -output_drc $build_dir/eco.drc.rpt
    set violations [violation_count $build_dir/eco.drc.rpt]
    lappend summary "eco: no repair, $violations router violations, the routed database is saved as it is"
    stage_save final
    file copy -force $build_dir/route.spef $build_dir/final.spef
} else {
    # REPAIR
    # Each repair runs only for what was found. Design repair in particular buffers
    # nets that break no limit when it runs on a clean layout.
    remove_fillers
    set cells_before [cell_record]
    set nets_before [net_record]
    global_route -start_incremental
    # Slew and load are mended by cells of the same footprint first. Left free, the
    # repair read 399 slew violations where the extraction had 5 of up to 7 ps, put
    # in 801 buffers and cost 357 ps of setup.
    if {[lsearch -regexp $findings {slew|capacitance}] >= 0} {
        repair_design -match_cell_footprint
        if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} { repair_design }
    }
    if {[lsearch -glob $findings {* setup}] >= 0} { repair_timing -setup -setup_margin $setup_margin -max_passes 200 }
    if {[lsearch -glob $findings {* hold}] >= 0} {
        # Only the ends under the margin are padded. Without -hold_missed_only the
        # repair put 207 buffers in for a single end at 3.5 ps.
        unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$vt_first]
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    }

    # Cells that kept their footprint are locked while the new and resized ones are
    # legalized, so that nothing else moves.
    set added 0
    set resized 0
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells_before $name]} { incr added; continue }
        set old_master [lindex [dict get $cells_before $name] 0]
        if {$old_master ne $master} { incr resized }
        if {[footprint $old_master] ne [footprint $master]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set cells_after [cell_record]
    set removed 0
    foreach name [dict keys $cells_before] {
        if {![dict exists $cells_after $name]} { incr removed }
    }

    # Nets whose pins changed, or whose cells are new, moved or of another footprint,
    # lose their wires.
    set changed_cells [dict create]
    dict for {name record} $cells_after {
        if {[dict exists $cells_before $name]} {
            lassign [dict get $cells_before $name] old_master old_location old_orient
            lassign $record master location orient
            if {[footprint $old_master] eq [footprint $master] && $old_location eq $location && $old_orient eq $orient} continue
        }
        dict set changed_cells $name 1
    }
    set rerouted 0
    dict for {name pins} [net_record] {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1; break }
            }
        }
        if {!$touched} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental

    route_eco
    set violations [violation_count $build_dir/eco.drc.rpt]

    # FILL
    filler_placement $fill_cells
    global_connect
    check_placement

    stage_save final
    extract final
    lassign [judge] after findings failures
    lappend summary \
        "eco changed: $added cells added, $resized resized, $removed removed, $rerouted nets routed again, $violations router violations" \
        "eco after: $after, [under_margins $findings]"
}
write_verilog $build_dir/final.v
write_lines $build_dir/eco.summary.txt $summary

# FINAL REPORTS
# Cells and utilization are counted without the fillers, as in the earlier stages.
# They are taken out of the session only, after the save.
remove_fillers
report_stage_cells $build_dir/final
report_hold_cells $build_dir/final.hold.txt
report_clock_tree $build_dir/final.clock.txt
report_corner_slack $build_dir/final.corners.txt
report_stage_timing $build_dir/final
report_check_types -max_slew -max_capacitance -violators > $build_dir/final.limits.rpt
write_lines $build_dir/final.limits.txt [list [format "limits: %d slew and %d capacitance violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]

# The DEF stays for a look, but router violations or timing left broken fail the stage.
if {$violations} { error "$violations router violations are left, see $build_dir/eco.drc.rpt" }
if {$failures} { error "eco: timing is still broken after the repair, see $build_dir/eco.summary.txt" }
