source flow/hsr_top/setup.tcl
source flow/common/report.tcl
source flow/hsr_top/clocks.tcl
source tools/layout_hooks.tcl

# CORNERS
set_thread_count $::env(THREADS)
define_corners slow fast
set kit_macro_libs [lsearch -all -inline -not -glob $macro_libs $block_dir/*]
foreach {corner kit} {slow SS fast FF} {
    foreach lib [concat [kit_libs $kit] $kit_macro_libs $block_dir/${block_master}_$kit.lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bank_master [[ord::get_db] findMaster $block_master]
set spine_left [expr {[$bank_master getWidth] / double($dbu)}]
set spine_right [expr {[$die dx] / double($dbu) - $spine_left}]
set channel_top [expr {[$die dy] / double($dbu) - [$bank_master getHeight] / double($dbu)}]

# A report that the tool leaves out for want of findings reads as empty.
proc file_text {file} {
    if {![file exists $file]} { return "" }
    set input [open $file]
    set text [read $input]
    close $input
    return $text
}

proc count_lines {file pattern} { llength [regexp -all -inline -line $pattern [file_text $file]] }

proc write_lines {file lines} {
    puts [join $lines \n]
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

# GLOBAL ROUTE
# A route that ends with overflow stops here, and the congestion report shows where.
file delete -force $build_dir/route.congestion.rpt $build_dir/route.drc.rpt
global_route -congestion_report_file $build_dir/route.congestion.rpt
# The router writes no report when nothing overflows; an empty one keeps the picture.
if {![file exists $build_dir/route.congestion.rpt]} { close [open $build_dir/route.congestion.rpt w] }
write_guides $build_dir/route.guide
estimate_parasitics -global_routing
report_corner_slack $build_dir/global_route.corners.txt
report_clock_tree $build_dir/global_route.clock.txt
set overflow [count_lines $build_dir/route.congestion.rpt {^violation type}]

# SPINE CUT
# The widest cut of the spine lies just north of the channel, where the south pair's
# warp bus and the north banks' requests rise side by side. The cut is laid on the
# first gcell edge north of the channel, and a net counts once on each vertical
# layer whose guide runs across that edge inside the spine, against the tracks of the
# layer in the spine's width that no supply strap covers.
set cut_layers {M3 M5 M7}
proc in_spine {x0 x1} {
    global spine_left spine_right
    expr {$x1 > $spine_left && $x0 < $spine_right}
}

set guides {}
set reach [dict create]
set gcell ""
set input [open $build_dir/route.guide]
while {[gets $input line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ni {( )}} {
        set net $fields
    } elseif {[llength $fields] == 5} {
        lassign $fields x0 y0 x1 y1 layer
        if {$gcell eq "" || $y1 - $y0 < $gcell} { set gcell [expr {$y1 - $y0}] }
        if {$layer in $cut_layers} { lappend guides [list $net $layer $x0 $y0 $x1 $y1] }
        if {[dict exists $reach $net]} {
            lassign [dict get $reach $net] low high
            dict set reach $net [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
        } else {
            dict set reach $net [list $y0 $y1]
        }
    }
}
close $input
set cut_y [expr {ceil($channel_top * $dbu / $gcell) * $gcell / $dbu}]

# Buses and control that run far past the cut on both sides are what the floorplan
# was sized for; the rest are local nets of the cells beside the cut.
set far 10.0
proc runs_far {net} {
    global reach dbu cut_y far
    lassign [dict get $reach $net] low high
    expr {$low / $dbu < $cut_y - $far && $high / $dbu > $cut_y + $far}
}

set crossing [dict create]
foreach guide $guides {
    lassign $guide net layer x0 y0 x1 y1
    if {$y0 / $dbu < $cut_y && $y1 / $dbu > $cut_y && [in_spine [expr {$x0 / $dbu}] [expr {$x1 / $dbu}]]} {
        dict set crossing $layer $net 1
    }
}

proc strap_spans {layer_name} {
    global block dbu cut_y
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {[$wire yMin] / $dbu > $cut_y || [$wire yMax] / $dbu < $cut_y} continue
                lappend spans [list [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]]
            }
        }
    }
    return $spans
}

set cut_lines {}
set signals 0
set free_tracks 0
foreach layer_name $cut_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2.0 / $dbu}]
    set spans [strap_spans $layer_name]
    set tracks 0
    set free 0
    foreach track [[$block findTrackGrid $layer] getGridX] {
        set x [expr {$track / double($dbu)}]
        if {$x < $spine_left || $x > $spine_right} continue
        incr tracks
        set covered 0
        foreach span $spans {
            if {$x + $half_width > [lindex $span 0] && $x - $half_width < [lindex $span 1]} { set covered 1; break }
        }
        if {!$covered} { incr free }
    }
    set used [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    if {$layer_name ne "M3"} {
        incr signals $used
        incr free_tracks $free
    }
    lappend cut_lines [format "spine cut: %s %d nets on %d free of %d tracks (%.0f%%)" $layer_name $used $free $tracks \
        [expr {100.0 * $used / max($free, 1)}]]
}
set all_nets [dict create]
dict for {layer nets} $crossing { foreach name [dict keys $nets] { dict set all_nets $name 1 } }
set far_nets [llength [lmap name [dict keys $all_nets] { expr {[runs_far $name] ? $name : [continue]} }]]
set cut_overflow 0
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [file_text $build_dir/route.congestion.rpt]] {
    if {$y0 <= $cut_y && $y1 >= $cut_y && [in_spine $x0 $x1]} { incr cut_overflow }
}
lappend cut_lines [format "spine cut: y %.2f um, %d nets cross (%d run %.0f um or more each way), %d crossings on M5 and M7 against %d free tracks there, %d gcells over capacity on the cut, %d in the whole die" \
    $cut_y [dict size $all_nets] $far_nets $far $signals $free_tracks $cut_overflow $overflow]
write_lines $build_dir/route.cut.txt $cut_lines

# Detailed routing starts only from a clean global route with timing nearly met. The
# router rarely gains more setup than the allowance, and hold is mended on the
# extracted wires after it. Global routes read the receive registers' clocks up to
# 36 ps late at FF, on the long wires from the root tree's leaves to their clock gates
# (clock stage), so hold on them looks that much worse here than it is.
set setup_allowance 20
set hold_allowance 45
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$overflow} { error "global route: $overflow gcell edges over capacity, see route.congestion.rpt" }
if {$setup_wns < -$setup_allowance} { error "global route: setup WNS $setup_wns ps, more than $setup_allowance ps short" }
if {$hold_wns < -$hold_allowance} { error "global route: hold WNS $hold_wns ps, more than $hold_allowance ps short" }

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to find
# nothing. A kit with rules would get its repair here, ahead of detailed routing.
set antennas_global [check_antennas -report_file $build_dir/global_route.antenna.rpt]
if {$antennas_global} { repair_antennas -jumper_only }

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt

# ROUTED TIMING
# The first registers of the L1 bus came out up to 24 ps short of hold on this stage's
# own global routes, against none on the clock stage's: their input wires cross a bank
# on M6, and they stand at the late end of the spine's tree. Hold and the slew limit
# are mended on extracted wires, and each round is routed and extracted again. The
# hold margin covers the 11 ps less that sign-off's extraction finds on scan hops at
# FF: with 10 ps here, it left 0.005 ps. At 20 ps its first round put in 1,127 hold
# buffers, lost 35 ps of setup and was taken back, after which the rounds gave up on
# hold and left 1 ps, so the margin stays at 15 ps.
# Routed, 80 scan outputs of the north receive registers, which also feed the south
# pair's choice 70 um away, came out over the slew limit that they met on estimates.
# Sign-off's extraction also read 3 ps less setup than this stage's on the path from
# scan_in to a bank's chain input, so setup repair aims for a margin too.
set rcx_rules $platform_dir/rcx_patterns.rules
# The port budgets count from a register that the constraints choose, when they are
# read, at the mean clock arrival of the timing then at hand. Read before any wire
# was extracted, that register's arrival stood 15 ps above the mean of the extracted
# tree at SS and 13 ps at FF, so every input's hold read that much better here than
# at sign-off. The constraints are read again on the extracted wires, ahead of the
# repair.
extract_parasitics -ext_model_file $rcx_rules
set routed_spef $build_dir/route_detailed.spef
write_spef $routed_spef
read_spef $routed_spef
stage_constraints func
set routed_hold_margin 15
set routed_setup_margin 10
repair_on_routes $routed_setup_margin $routed_hold_margin $rcx_rules $build_dir/route.drc.rpt
set violations [count_lines $build_dir/route.drc.rpt {^violation type}]
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]

# FILL
# Plain fillers close every row, each threshold voltage with its own so that the
# implant layers close. Decap cells would add metal next to finished wires.
filler_placement [concat {*}[lmap vt $vt_list { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
global_connect
check_placement

stage_save route

write_lines $build_dir/route.summary.txt [list \
    "route: overflow on $overflow gcell edges, $violations router violations, antennas $antennas_global after global and $antennas after detailed route"]
