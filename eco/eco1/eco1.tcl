source flow/hsr_top/setup.tcl
source flow/common/report.tcl
source flow/hsr_top/clocks.tcl

# ECO 1 on the routed top of release 1.1: STALL_CYCLES counts a lane only while its
# skid buffer is full, and only with ENABLE set and no flush running. The start
# database and the bank's views are the release's; every result goes to the ECO's
# folder.
set start_db $build_dir/final.odb
set build_dir $::env(ECO_DIR)
file mkdir $build_dir

# CORNERS AND MODES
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
read_db $start_db
set ::clock_tree_built 1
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
set block [ord::get_db_block]

proc write_lines {file lines} {
    puts [join $lines \n]
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

# EXTRACTION AND JUDGEMENT
# As in the release's ECO stage: the constraints are read again on each extraction,
# since the port budgets count from the registers' mean arrival, and an end under
# the hold margin is repaired.
set rcx_rules $platform_dir/rcx_patterns.rules
proc extract {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
    read_sdc -mode func [dict get $::sdc_files func]
    read_sdc -mode shift [dict get $::sdc_files shift]
}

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

# QUERIES
# Cells are found by the start of their names, since a register's name ends in the
# kind of flop that synthesis chose.
proc plain {name} { string map {\\ {}} $name }

set cell_names [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} { dict set cell_names [plain [$inst getName]] $inst }
}

proc find_cell {prefix} {
    set found [lmap name [dict keys $::cell_names] {
        if {[string equal -length [string length $prefix] $prefix $name]} { dict get $::cell_names $name } else continue
    }]
    if {[llength $found] != 1} { error "eco1: [llength $found] cells named $prefix*" }
    return [lindex $found 0]
}

proc cell_name {inst} { plain [$inst getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco1: [cell_name $inst] drives no net"
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }

# The source of a net through buffers and inverters: {kind cell-or-port inversions}.
proc source_of {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {![llength $bterms]} { error "eco1: [plain [$net getName]] has no driver" }
            return [list port [[lindex $bterms 0] getName] $inversions]
        }
        if {![is_repeater $driver]} { return [list cell $driver $inversions] }
        if {[is_inverter $driver]} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
}

# The first net behind an odd number of inverters from a register's output.
proc inverted_net {inst} {
    set queue [list [list [output_net $inst] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$inversions % 2} { return $net }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $load]} {
                lappend queue [list [output_net $load] [expr {$inversions + [is_inverter $load]}]]
            }
        }
    }
    error "eco1: no inverted copy of [cell_name $inst]"
}

# THE STALL TERM
# The stall event register (increment[6][0] of u_regs, flattened to increment[18])
# takes the OR over the lanes of hit_valid and the lane's in_ready register inverted,
# each ANDed with the core's reset release. The gates between the register and its
# sources are the term's cone.
set stall_register [find_cell {u_spine/u_regs/increment[18]$}]
set cone {}
set pending [list [[$stall_register findITerm D] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lassign [source_of $net] kind inst
    if {$kind eq "port" || [[$inst getMaster] isSequential] || $inst in $cone} continue
    lappend cone $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
    }
}
puts "eco1: stall cone [join [lmap inst $cone { string cat [cell_name $inst] " (" [[$inst getMaster] getName] ")" }] ", "]"

# Each cone input is a hit_valid port, a lane's in_ready inverted, the reset release
# or another cone gate; anything else means the database is not the expected one.
set lane_pins [dict create]
set release_pins {}
foreach inst $cone {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [source_of [$iterm getNet]] kind source inversions
        if {$kind eq "port"} {
            if {[string match hit_valid* $source]} continue
            error "eco1: cone input from port $source"
        }
        if {$source in $cone} continue
        set name [cell_name $source]
        if {[regexp {^u_spine/u_ingress/g_lane\[(\d)\]\.u_skid/in_ready\$} $name -> lane] && $inversions % 2 == 0} {
            dict lappend lane_pins $lane $iterm
        } elseif {[string match {u_spine/u_reset/core_rst_n$*} $name] && $inversions % 2 == 1} {
            lappend release_pins $iterm
        } else {
            error "eco1: cone input [cell_name [$iterm getInst]]/[[$iterm getMTerm] getName] from $name"
        }
    }
}
if {[lsort [dict keys $lane_pins]] ne {0 1 2 3} || ![llength $release_pins]} {
    error "eco1: the cone reads lanes [lsort [dict keys $lane_pins]] and [llength $release_pins] reset pins"
}

# THE CHANGE
# The patched RTL ANDs each lane's term with its full skid buffer and the whole term
# with ENABLE and not FLUSH_BUSY. The registers give inverted outputs, so both fit a
# NOR3 each: a lane's pins on in_ready inverted take NOR(in_ready, both filled bits
# inverted), and the reset release pins take NOR(reset inverted, ENABLE inverted,
# FLUSH_BUSY). Nothing of the old cone is removed.
set new_master NOR3xp33_ASAP7_75t_$vt_first
set changes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set skid "u_spine/u_ingress/g_lane\[$lane\].u_skid"
    lappend changes [list u_spine/u_ingress/eco1_stall_lane$lane [list \
        [inverted_net [find_cell "$skid/in_ready\$"]] \
        [output_net [find_cell "$skid/filled\[0\]\$"]] \
        [output_net [find_cell "$skid/filled\[1\]\$"]]] [dict get $lane_pins $lane]]
}
lappend changes [list u_spine/u_regs/eco1_stall_qualify [list \
    [output_net [find_cell {u_spine/u_reset/core_rst_n$}]] \
    [output_net [find_cell {u_spine/u_regs/enable$}]] \
    [inverted_net [find_cell {u_spine/u_regs/flush_busy$}]]] $release_pins]

# FREE SITES
# A new cell takes the place of a run of fillers in one row, exactly as wide as the
# cell, nearest to the pins it drives; nothing else moves. The fillers are of the new
# cell's threshold voltage, so the implant layers stay closed.
set fill_pattern FILLER*_ASAP7_75t_$vt_first
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc filler_runs {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![string match $::fill_pattern [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    return $rows
}

proc free_place {rows width target_x target_y} {
    lassign {} best best_distance
    dict for {y fillers} $rows {
        if {$best ne "" && abs($y - $target_y) >= $best_distance} continue
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fillers $first] start
            set end $start
            set run {}
            for {set next $first} {$next < $count && $end - $start < $width} {incr next} {
                lassign [lindex $fillers $next] x fill_width inst
                if {$x != $end} break
                lappend run $inst
                set end [expr {$x + $fill_width}]
            }
            if {$end - $start != $width} continue
            set distance [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $start $y $run]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco1: no run of fillers $width wide" }
    return $best
}

# EDIT
# The router keeps the wires of every net that the edit leaves alone.
global_route -start_incremental
set cells_before [llength [$block getInsts]]
set fill_runs [filler_runs]
set master [[ord::get_db] findMaster $new_master]
set new_cells {}
set touched_nets {}
set removed_fillers {}
foreach change $changes {
    lassign $change name inputs loads
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [free_place $fill_runs [$master getWidth] $x $y] place_x place_y run
    set orient [[lindex $run 0] getOrient]
    foreach filler $run {
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    set fill_runs [filler_runs]

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm Y] connect $output
    foreach pin {A B C} net $inputs {
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
    foreach iterm $loads {
        lappend touched_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
    }
    lappend touched_nets $output
    lappend new_cells $inst
    puts [format "eco1: %s %s at %.3f %.3f um, inputs %s, drives %s" $name $new_master \
        [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}] \
        [join [lmap net $inputs { plain [$net getName] }] ", "] \
        [join [lmap iterm $loads { string cat [plain [[$iterm getInst] getName]] / [[$iterm getMTerm] getName] }] ", "]]
}
global_connect
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set route_log $build_dir/eco1.route.log
file delete -force $build_dir/eco1.drc.rpt
tee -file $route_log [list detailed_route -output_drc $build_dir/eco1.drc.rpt]
set input [open $build_dir/eco1.drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $input]]]
close $input

# TIMING
extract eco1
lassign [judge] after findings failures
set summary [list \
    "eco1 change: [llength $new_cells] cells added ($new_master), [llength $removed_fillers] fillers removed under them, [llength $touched_nets] nets routed again, $violations router violations" \
    "eco1 after: $after, [expr {[llength $findings] ? "under the margins: [join $findings ", "]" : "nothing under the margins"}]"]
write_lines $build_dir/eco1.fillers.txt $removed_fillers
write_lines $build_dir/eco1.nets.txt [lmap net $touched_nets { plain [$net getName] }]
write_lines $build_dir/eco1.cells.txt [lmap inst $new_cells { plain [$inst getName] }]

if {[llength $findings]} {
    error "eco1: $findings after the change; no repair is written into this stage yet"
}
stage_save final
file copy -force $build_dir/eco1.spef $build_dir/final.spef
write_verilog $build_dir/final.v
write_lines $build_dir/eco1.summary.txt $summary

# FINAL REPORTS
remove_fillers
report_stage_cells $build_dir/final
report_hold_cells $build_dir/final.hold.txt
report_clock_tree $build_dir/final.clock.txt
report_corner_slack $build_dir/final.corners.txt
report_stage_timing $build_dir/final
report_check_types -max_slew -max_capacitance -violators > $build_dir/final.limits.rpt

if {$violations} { error "$violations router violations are left, see $build_dir/eco1.drc.rpt" }
if {$failures} { error "eco1: timing is broken, see $build_dir/eco1.summary.txt" }
