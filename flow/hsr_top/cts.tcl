source flow/hsr_top/setup.tcl
source flow/common/pins.tcl
source flow/common/report.tcl
source flow/hsr_top/clocks.tcl
source tools/layout_hooks.tcl

# CORNERS
# Repair sees the slow and the fast corner together, each with the bank's view of
# that corner. The register file has its typical view only, which serves in both.
set_thread_count $::env(THREADS)
define_corners slow fast
set kit_macro_libs [lsearch -all -inline -not -glob $macro_libs $block_dir/*]
foreach {corner kit} {slow SS fast FF} {
    foreach lib [concat [kit_libs $kit] $kit_macro_libs $block_dir/${block_master}_$kit.lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/place.odb
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use

# The platform prices clock wires at 51 ohm/um, which matches no layer of the kit.
# The spine's tree is routed on M4 to M7 and is priced as M5, the slowest of them.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bank_master [[ord::get_db] findMaster $block_master]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set spine_left $bank_width
set spine_right [expr {$die_width - $bank_width}]
set channel_bottom $bank_height
set channel_top [expr {$die_height - $bank_height}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# TRACKS
# The north banks stand a bank and the channel up, which is no whole number of M4
# pitches, so their pins would lie between the tracks that suit the south banks. M4
# gets a pattern of its own north of the channel, in step with the north banks.
set bank_pin_layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $bank_pin_layer]
set across [$grid getGridX]
set along [$grid getGridY]
set step [expr {[lindex $along 1] - [lindex $along 0]}]
set offset [lindex $along 0]
set north [expr {round($channel_top * $dbu) + $offset}]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $bank_pin_layer]
$grid addGridPatternX [lindex $across 0] [llength $across] [expr {[lindex $across 1] - [lindex $across 0]}]
$grid addGridPatternY $offset [expr {($north - $step - $offset) / $step + 1}] $step
$grid addGridPatternY $north [expr {([$die yMax] - $north) / $step + 1}] $step

# BANDS
# The spine's bands are regions that the legalizer holds their members to and keeps
# other cells out of. A new cell joins the band that it stands in, or the band whose
# edge it stands beside, and a cell outside every band goes free.
proc join_bands {} {
    global block edge_reach
    set regions [dict create]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        dict set regions [lindex [$region getGroups] 0] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [expr {round($edge_reach * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set target "NULL"
        dict for {group box} $regions {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 && $y < $y1} { set target $group; break }
        }
        set current [$inst getGroup]
        if {$current eq $target} continue
        if {$current ne "NULL"} { $current removeInst $inst }
        if {$target ne "NULL"} { $target addInst $inst }
        incr moved
    }
    return $moved
}

# CELLS BY HAND
# A cell goes to the free sites nearest the point in the row under it, clear of taps
# and of the cells placed by hand before it, and stays there. Given every placed cell
# as an obstacle, it goes to a gap that needs no legalizing.
proc row_at {x y} {
    global block dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
            return $row
        }
    }
    error "no row at $x $y"
}

proc place_by_hand {name master_name x y {obstacles {FIRM LOCKED FIXED}}} {
    global block dbu
    set master [[ord::get_db] findMaster $master_name]
    set row [row_at $x $y]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [$master getWidth]
    set height [$master getHeight]
    set y0 [$box yMin]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getName] eq $name || [[$inst getMaster] isBlock]} continue
        if {$obstacles eq "all" ? ![$inst isPlaced] : [$inst getPlacementStatus] ni $obstacles} continue
        set other [$inst getBBox]
        if {[$other yMax] <= $y0 || [$other yMin] >= $y0 + $height} continue
        lappend fixed [list [$other xMin] [$other xMax]]
    }
    set start [expr {[$box xMin] + round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} continue
            set clear 1
            foreach span $fixed {
                if {$x0 < [lindex $span 1] && $x0 + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [odb::dbInst_create $block $master $name] }
            $inst setPlacementStatus PLACED
            $inst setOrient [$row getOrient]
            $inst setLocation $x0 $y0
            $inst setPlacementStatus FIRM
            return $inst
        }
    }
    error "no room for $name near $x $y"
}

# A net takes its driver's name with _out, since a netlist can't give a cell and a
# wire one name.
proc new_net {driver} {
    global block
    set name ${driver}_out
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSigType CLOCK
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# L1 PORT BUFFERS
# The L1 pins stand over the north banks, which have no rows, so each input gets its
# buffer at the spine's edge at the height of its pin, and the wire over the bank
# stays plain. A buffer is no logic, so the bus is still registered exactly twice
# from pin to pin. The outputs already leave through the inverter that restores the
# second register's polarity.
set l1_count 0
foreach bterm [$block getBTerms] {
    if {![string match l1_in_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [loads_of $net]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {[ _ ] {}} [$bterm getName]]_buf
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    $inst setLocation [expr {round($spine_left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    move_loads $loads $output
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    incr l1_count
}
puts "l1: $l1_count input buffers at the spine's west edge"

# H-TREE
# Each clock rises on M7 from its pin on the south edge to a root buffer in the
# channel at the die centre, with a buffer at the pin and repeaters between. Both
# trunks have the same cells at the same heights, so that the two clocks see the same
# delay up the spine.
set clock_cell BUFx16f_ASAP7_75t_$clock_vt
set trunk_spacing 70.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set root_y [expr {$centre_y - $row_height}]

proc port_x {name} {
    global block dbu
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

proc build_trunk {port} {
    global block clock_cell trunk_spacing centre_y root_y
    set net [[$block findBTerm $port] getNet]
    set sinks [loads_of $net]
    set x [port_x $port]
    set nets [list $net]
    set count [expr {int(ceil($centre_y / $trunk_spacing))}]
    for {set k 0} {$k <= $count} {incr k} {
        set name [expr {$k < $count ? "${port}_trunk_$k" : "${port}_root"}]
        set y [expr {$k < $count ? $k * $trunk_spacing : $root_y}]
        set cell [place_by_hand $name $clock_cell $x $y]
        [$cell findITerm A] connect [lindex $nets end]
        set output [new_net $name]
        [$cell findITerm Y] connect $output
        lappend nets $output
    }
    foreach iterm $sinks { $iterm disconnect }
    return [list [lrange $nets 0 end-1] [lindex $nets end] $sinks]
}

lassign [build_trunk clk] clk_trunk clk_root clk_sinks
lassign [build_trunk axi_clk] axi_trunk axi_root axi_sinks

# The H-tree's own root stands at the die centre and drives both arms on M6 along
# the channel. At each end two branch buffers stand side by side, one for the bank
# north of the channel and one for the bank south of it, and each drives M7 straight
# over its bank to the bank's clock pin. The west banks are mirrored, so their pins
# and branch points lie at the mirrored x.
set htree [place_by_hand clk_htree $clock_cell $centre_x $centre_y]
[$htree findITerm A] connect $clk_root
set arms [new_net clk_htree]
[$htree findITerm Y] connect $arms
set tap_nets {}
foreach iterm $clk_sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set bank [string map {\\ {}} [$inst getName]]
    lassign [pin_center $iterm] tap_x tap_y
    set branch [place_by_hand ${bank}_clk_branch $clock_cell $tap_x $centre_y]
    [$branch findITerm A] connect $arms
    set tap [new_net ${bank}_clk_branch]
    [$branch findITerm Y] connect $tap
    $iterm connect $tap
    lappend tap_nets $tap
    puts [format "tap: %s clock pin at %.3f %.3f um" $bank $tap_x $tap_y]
}

# SPINE ROOTS
# The spine's registers hang off a root of their own beside the H-tree's. The same
# stands on the axi_clk trunk.
set spine_y [expr {$centre_y + $row_height}]
foreach {clock root sinks} [list clk $clk_root $clk_sinks axi_clk $axi_root $axi_sinks] {
    set cell [place_by_hand ${clock}_spine $clock_cell [port_x $clock] $spine_y]
    [$cell findITerm A] connect $root
    set net [new_net ${clock}_spine]
    [$cell findITerm Y] connect $net
    foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock]} { $iterm connect $net }
    }
}

# The H-tree keeps its cells, and its wires their layers: M7 up the spine and over
# the banks, M6 along the channel.
set vertical_nets [concat $clk_trunk $axi_trunk $tap_nets]
hold_to_layers M7 [lmap net $vertical_nets { $net getName }]
hold_to_layers M6 [$arms getName]
foreach net [concat $vertical_nets $arms] { $net setDoNotTouch 1 }
set htree_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {_(trunk_\d+|root|htree|branch)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend htree_cells $inst
    }
}
puts "htree: [llength $htree_cells] cells, [llength $tap_nets] taps"
puts "bands: [join_bands] cells joined the band that they stand in"
detailed_placement

# SPINE TREES
# The builder works only on the nets that it is given, so the H-tree stays as built.
# The gated nets get their trees first. Built in the same call, the roots' tree took
# the clock gates for registers and clocked the 2,245 gated registers 160 ps late.
set clock_buffers [lmap size {4 8 12f 16f} { string cat BUFx$size _ASAP7_75t_$clock_vt }]
set clock_max_skew 25
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} { lappend gated_nets [[[$inst findITerm GCLK] getNet] getName] }
}

# With any flop in the design that no clock reaches, such as a spare, the builder gave
# the gated nets trees of 350 to 420 ps with 337 ps of slew at the registers, against
# 140 to 150 ps and 37 ps without. The spare flops leave for the build and come back
# to their places on their ties. A blockage holds each place meanwhile.
set spare_flops {}
set spare_holds {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spare_holds [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        lappend pins [list [[$iterm getMTerm] getName] $net [$net isDoNotTouch]]
        $net setDoNotTouch 0
    }
    lappend spare_flops [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] $pins]
    odb::dbInst_destroy $inst
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {clk_spine_out axi_clk_spine_out} -buf_list $clock_buffers -max_skew $clock_max_skew

foreach hold $spare_holds { odb::dbBlockage_destroy $hold }
foreach flop $spare_flops {
    lassign $flop name master location orient pins
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    foreach pin $pins {
        lassign $pin term net
        [$inst findITerm $term] connect $net
    }
}
foreach flop $spare_flops {
    foreach pin [lindex $flop 4] {
        lassign $pin term net held
        $net setDoNotTouch $held
    }
}
puts "spares: [llength $spare_flops] spare flops put back after the trees"
report_cts -out_file $build_dir/cts.tree.rpt
set_propagated_clock [all_clocks]

# SLEW
# Design repair runs here on placement estimates, with a margin on the slew limit. The
# scan outputs of the north receive registers also feed the south pair's choice 70 um
# away, and routed they came out up to 11% over the limit.
set slew_margin 20
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# GLOBAL ROUTES
# Placement estimates price every clock wire alike, while the H-tree runs on M6 and
# M7 and the spine's trees mostly below them. On global routes the spine's registers
# came 26 ps later and the banks' registers 14 ps earlier than estimated, which cost
# 18 ps of hold at FF. The clocks are therefore balanced, and the design repaired, on global
# routes, and every edit is routed again as it is made.
global_route
estimate_parasitics -global_routing

# BALANCE
# The spine's registers must reach the mean arrival of the banks' registers, so that
# no path across a bank's edge sees skew. Whichever side comes early gets delay cells
# at the centre, one at a time, until the means lie within half a cell's delay. The
# trees below the two roots keep their own delay, so only the roots' arrivals are
# timed again. axi_clk is then brought to the core registers that its flops exchange
# data with.
set delay_cell BUFx4_ASAP7_75t_$vt_first
set trim_cells [lmap size {2 3 4 5 6f 8 12f 16f} { string cat BUFx$size _ASAP7_75t_$vt_first }]
set max_delay_cells 60

# The H-tree's cells are don't-touch, which the insertion would refuse, so the cell
# behind the new one is released for it.
proc delay_before {pin name} {
    global delay_cell
    set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
    set location [$inst getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    global_route -start_incremental
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]]
    settle $cell
    global_route -end_incremental
    estimate_parasitics -global_routing
    $inst setDoNotTouch $held
    return $cell
}

# A delay cell takes a gap of its own at once, so that its wires are routed where
# they will stay. Legalized later among the others, the cells of the axi_clk chain
# moved apart and came 28 ps later than measured.
# Where its row is full, as near the south edge, it goes to the nearest row above
# that has room.
proc settle {cell} {
    global dbu row_height
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set x [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    for {set row 0} {$row < 10} {incr row} {
        set y_row [expr {$y / double($dbu) + $row * $row_height}]
        if {![catch { place_by_hand [$inst getName] [[$inst getMaster] getName] $x $y_row all }]} { return }
    }
    error "no room for [$inst getName] within ten rows of $x [expr {$y / double($dbu)}]"
}

proc resize {cell master} {
    global_route -start_incremental
    replace_cell $cell $master
    settle $cell
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# The gap is the late side's mean less the early side's, and each side is given by
# its root pin and the time from there to its registers. Cells go in while the gap
# is over half a cell's delay, some 30 ps at SS, and the last one is then sized to
# the buffer that leaves the smallest gap either way.
proc close_gap {early late name {early_arrival arrival}} {
    global max_delay_cells trim_cells
    lassign $early early_pin early_offset
    lassign $late late_pin late_offset
    set gap_of { expr {[arrival $late_pin slow] + $late_offset - [$early_arrival $early_pin slow] - $early_offset} }
    set count 0
    set last ""
    set step ""
    while {[set gap [eval $gap_of]] > 0 && ($step eq "" || $gap > $step / 2)} {
        if {$count == $max_delay_cells} { error "$name: $count delay cells leave $gap ps" }
        set last [delay_before $early_pin ${name}_delay]
        set step [expr {$gap - [eval $gap_of]}]
        incr count
    }
    if {$last eq ""} { return [list 0 $gap] }
    trim $last $gap_of
    return [list $count [eval $gap_of]]
}

proc trim {cell gap_of} {
    global trim_cells
    set best [list [expr {abs([uplevel 1 $gap_of])}] [get_property $cell ref_name]]
    foreach master $trim_cells {
        resize $cell $master
        set gap [uplevel 1 $gap_of]
        if {abs($gap) < [lindex $best 0]} { set best [list [expr {abs($gap)}] $master] }
    }
    resize $cell [lindex $best 1]
}

set spine_pins [register_pins clk]
set spine_side [list clk_spine/A [expr {[mean_arrival $spine_pins slow] - [arrival clk_spine/A slow]}]]
set bank_side [list clk_htree/A [expr {[bank_mean slow] - [arrival clk_htree/A slow]}]]
set gap [expr {[bank_mean slow] - [mean_arrival $spine_pins slow]}]
if {$gap > 0} {
    lassign [close_gap $spine_side $bank_side clk_spine] count gap
    puts [format "balance: %d delay cells ahead of the spine's root leave a gap of %+.1f ps" $count $gap]
} else {
    lassign [close_gap $bank_side $spine_side clk_htree] count gap
    puts [format "balance: %d delay cells ahead of the H-tree's root leave a gap of %+.1f ps" $count $gap]
}

set crossing_pins [register_pins clk u_spine/u_regs/*]
set axi_pins [register_pins axi_clk]
set core_side [list clk_spine/A [expr {[mean_arrival $crossing_pins slow] - [arrival clk_spine/A slow]}]]
set axi_side [list axi_clk_spine/A [expr {[mean_arrival $axi_pins slow] - [arrival axi_clk_spine/A slow]}]]
lassign [close_gap $axi_side $core_side axi_clk_spine] count gap
puts [format "balance: %d delay cells ahead of the axi_clk root leave a gap of %+.1f ps to the core registers" $count $gap]

# EARLY LEAVES
# A leaf of its own for registers or a gate that must come early: a buffer beside the
# tree node SOURCE, so that the node sees one short load and the buffer drives the
# wire to the loads, which move onto its net. With NEAR, a second buffer of that master
# stands at the loads' centre, so that they see a sharp edge.
proc early_leaf {name master source loads {near ""}} {
    global dbu row_height
    set source_inst [sta::sta_to_db_inst [$source instance]]
    lassign [$source_inst getLocation] x y
    global_route -start_incremental
    set leaf ""
    for {set row 0} {$leaf eq "" && $row < 10} {incr row} {
        catch { set leaf [place_by_hand $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row * $row_height}] all] }
    }
    if {$leaf eq ""} { error "$name: no room within ten rows of [$source_inst getName]" }
    [$leaf findITerm A] connect [[$source_inst findITerm [$source port_name]] getNet]
    set net [new_net $name]
    [$leaf findITerm Y] connect $net
    set held [list $leaf $net]
    if {$near ne ""} {
        set load_x 0.0
        set load_y 0.0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] lx ly
            set load_x [expr {$load_x + $lx / double($dbu) / [llength $loads]}]
            set load_y [expr {$load_y + $ly / double($dbu) / [llength $loads]}]
        }
        set second ""
        for {set row 0} {$second eq "" && $row < 10} {incr row} {
            catch { set second [place_by_hand ${name}_near $near $load_x [expr {$load_y + $row * $row_height}] all] }
        }
        if {$second eq ""} { error "${name}_near: no room within ten rows of the loads" }
        [$second findITerm A] connect $net
        set net [new_net ${name}_near]
        [$second findITerm Y] connect $net
        lappend held $second $net
    }
    move_loads $loads $net
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach object $held { $object setDoNotTouch 1 }
    return $leaf
}

# READY LEAF
# An AXI ready that falls between two axi_clk edges is launched on the falling edge
# and must show at its port by the next rising edge less the AXI output budget, which
# the axi_clk registers' mean arrival anchors: some 68 ps from its flop at 950 MHz.
# The tree's buffers pass a falling edge more slowly than a rising one, so at SS the
# falling edge reached the ready flops 61 ps after the rising edge, and the 5% derates
# on the parts of the tree that the flops don't share with the reference register take
# some 20 ps more. The three ready flops therefore get a leaf of their own, fed from the
# latest node of the axi_clk tree whose falling edge comes at least ready_leaf_room
# before the target, with a second buffer beside them for a sharp edge, and delay cells
# bring their falling edge to ready_lead before the other registers' mean (setup.tcl).
# Their hold has half a period.
proc fall_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\((\S+) v\) r \S+ f (\S+):(\S+)} $text -> clock early late]} { error "no falling clock edge at $pin" }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    expr {($early + $late) / 2 - $edge}
}

proc mean_fall_arrival {pins scene} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [fall_arrival $pin $scene]}] }
    expr {$total / [llength $pins]}
}

set ready_pins [register_pins axi_clk $ready_flops]
if {[llength $ready_pins] != 3} { error "ready leaf: [llength $ready_pins] ready flops, expected 3" }
set ready_names [lmap pin $ready_pins { get_full_name $pin }]
set axi_pins [lmap pin [register_pins axi_clk] { expr {[get_full_name $pin] in $ready_names ? [continue] : $pin} }]
set ready_target [expr {[mean_arrival $axi_pins slow] - $ready_lead}]
set source [get_pins -of_objects [[lindex $ready_pins 0] net] -filter "direction==output"]
while {[fall_arrival $source slow] > $ready_target - $ready_leaf_room} {
    set input [get_pins [get_full_name [$source instance]]/A]
    set source [get_pins -of_objects [$input net] -filter "direction==output"]
    if {[llength $source] != 1} { error "ready leaf: no tree node comes before [format %.1f $ready_target] ps" }
}
set leaf [early_leaf axi_ready_leaf BUFx8_ASAP7_75t_$clock_vt $source \
    [lmap pin $ready_pins { [sta::sta_to_db_inst [$pin instance]] findITerm CLK }] BUFx8_ASAP7_75t_$clock_vt]
set ready_side [list axi_ready_leaf/A [expr {[mean_fall_arrival $ready_pins slow] - [fall_arrival axi_ready_leaf/A slow]}]]
set target_side [list axi_clk_spine/A [expr {$ready_target - [arrival axi_clk_spine/A slow]}]]
lassign [close_gap $ready_side $target_side axi_ready_leaf fall_arrival] count gap
puts [format "ready leaf: fed from %s, falling edge at %.1f ps, %d delay cells, ready flops' falling edge at %.1f ps against the other axi_clk registers' %.1f ps" \
    [get_full_name $source] [fall_arrival $source slow] $count [mean_fall_arrival $ready_pins slow] [mean_arrival $axi_pins slow]]

# RECEIVE GATES
# The receive registers take the banks' warp bits, whose paths have over 600 ps of
# setup at SS at both ends of the registers, while at FF the banks' late clock left
# their hold within the margin at most of 1,536 ends: repaired on the routed wires,
# they took 2,100 hold buffers in the released product. Each receive group's clock gate
# therefore takes its clock receive_lead earlier (product settings), from a leaf of its
# own fed from the latest node of the root tree that comes at least receive_leaf_room
# before that, with delay cells between. The gates hang on the root tree alone, so no
# other register moves.
set receive_leaf_room 50.0
set receive_leaf_step 20.0                ;# a delay cell at SS
set receive_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_spine/u_egress/*u_receive_*/u_gate/u_cell $name]} { lappend receive_gates [list $name $inst] }
}
if {[llength $receive_gates] != 4} { error "receive gates: [llength $receive_gates] found, expected 4" }
set in_place_gates {}
if {$receive_lead <= 0} {
    puts "receive gates: no lead, the gates keep their places in the root tree"
    set in_place_gates $receive_gates
    set receive_gates {}
}
foreach gate [lsort -index 0 $receive_gates] {
    lassign $gate name inst
    set side [lindex [regexp -inline {u_receive_(\w+)} $name] 1]
    set leaf_name receive_${side}_leaf
    set clk_pin ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { set clk_pin $pin }
    }
    set before [arrival $clk_pin slow]
    set target [expr {$before - $receive_lead}]
    set source [get_pins -of_objects [get_nets -of_objects $clk_pin] -filter "direction==output"]
    while {[arrival $source slow] > $target - $receive_leaf_room} {
        set input [get_pins [get_full_name [$source instance]]/A]
        set source [get_pins -of_objects [$input net] -filter "direction==output"]
        if {[llength $source] != 1} { error "$leaf_name: no tree node comes before [format %.1f $target] ps" }
    }
    early_leaf $leaf_name BUFx12f_ASAP7_75t_$clock_vt $source [list [$inst findITerm CLK]]
    set gate_side [list $leaf_name/A [expr {[arrival $clk_pin slow] - [arrival $leaf_name/A slow]}]]
    set target_side [list clk_spine/A [expr {$target - [arrival clk_spine/A slow]}]]
    set count 0
    if {$target - [arrival $clk_pin slow] > $receive_leaf_step / 2} {
        lassign [close_gap $gate_side $target_side $leaf_name] count gap
    }
    puts [format "receive gate %s: fed from %s at %.1f ps, %d delay cells, gate clock at %.1f ps, %.1f ps before its %.1f ps" \
        $side [get_full_name $source] [arrival $source slow] $count [arrival $clk_pin slow] [expr {$before - [arrival $clk_pin slow]}] $before]
}

# A gate kept in place whose registers come more than half a delay cell before the
# mean of the spine's other registers gets delay cells ahead of its clock pin, up to
# that mean. In the derivative the tree builder clocked bank se's receive registers
# 15 to 20 ps before every other register of the spine, and the unit's skew from
# them to the latest register file clock in the banks came to 107.2 ps at SS, over
# the limit of 100 ps. Their hold at FF is then repaired on the routed wires.
if {[llength $in_place_gates]} {
    set other_pins [lmap pin [register_pins clk] {
        expr {[string match *u_receive_*/held_* [get_full_name [$pin instance]]] ? [continue] : $pin}
    }]
    set target [mean_arrival $other_pins slow]
    foreach gate [lsort -index 0 $in_place_gates] {
        lassign $gate name inst
        set side [lindex [regexp -inline {u_receive_(\w+)} $name] 1]
        set gated_pins [register_pins clk *u_receive_$side/held_*]
        if {![llength $gated_pins]} { error "receive gate $side: no held register on its tree" }
        set mean [mean_arrival $gated_pins slow]
        set count 0
        if {$target - $mean > $receive_leaf_step / 2} {
            set gate_side [list $name/CLK [expr {$mean - [arrival $name/CLK slow]}]]
            set target_side [list clk_spine/A [expr {$target - [arrival clk_spine/A slow]}]]
            lassign [close_gap $gate_side $target_side receive_${side}_gate] count gap
        }
        puts [format "receive gate %s: in place, registers at %.1f ps against the other spine registers' %.1f ps, %d delay cells, now at %.1f ps" \
            $side $mean $target $count [mean_arrival $gated_pins slow]]
    }
}

# PORT BUDGETS
# The port delays count from the registers' mean arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
estimate_parasitics -global_routing

# LEAF TRIM
# warp_ready comes from the north edge and crosses the whole spine, through the
# output arbiter, to the south pair's registers at the channel, whose leaf stands
# beside the spine's root and comes before the banks' mean, from which the input's
# budget counts. Routed in release 2.0 that left favour_se 4.8 ps of setup at
# sign-off, with 220 ps on the paths that it starts and 120 ps of hold at FF. A leaf
# with a register that warp_ready reaches and that comes more than a third of a cell
# before the banks' mean gets one delay cell ahead of it. The leaves beside the
# warp_ready pin come at the mean and stay.
set leaf_step 30.0
set reached {}
foreach path_end [find_timing_paths -from [get_ports warp_ready] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} { lappend reached [get_full_name [$pin instance]] }
}
set leaves {}
foreach pin [register_pins clk] {
    if {[get_full_name [$pin instance]] ni $reached} continue
    set driver [get_pins -of_objects [$pin net] -filter "direction==output"]
    if {[llength $driver] != 1 || ![string match BUF* [get_property [$driver instance] ref_name]]} continue
    set leaf [get_full_name [$driver instance]]
    if {$leaf ni $leaves} { lappend leaves $leaf }
}
set target [bank_mean slow]
set trimmed 0
foreach leaf $leaves {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction==input"]
    set mean [mean_arrival $pins slow]
    set trim [expr {$target - $mean > $leaf_step / 3}]
    puts [format "leaf trim: %s, %d registers at %.1f ps against the banks' %.1f ps%s" $leaf [llength $pins] \
        $mean $target [expr {$trim ? ", one delay cell" : ""}]]
    if {$trim} {
        delay_before $leaf/A ${leaf}_delay
        incr trimmed
    }
}
puts "leaf trim: $trimmed of [llength $leaves] leaves that warp_ready reaches take a delay cell"
read_sdc [dict get $sdc_files func]
estimate_parasitics -global_routing

foreach inst [$block getInsts] {
    if {![regexp {_delay\d*$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach pin {A Y} { [[$inst findITerm $pin] getNet] setDoNotTouch 1 }
}

report_clock_tree $build_dir/cts.tree.txt
report_corner_slack $build_dir/cts.tree_slack.txt

# REPAIR
# Design repair is not run again. On global routes it added 21,000 buffers to nets
# that broke no limit. Setup is repaired on global routes. Hold is repaired on
# placement estimates alone, with a margin for what routing and the routed bank's view
# take off it, and what is still short is mended on the extracted wires after detailed
# routing. On global routes the repair put nine buffers on each failing end (3,027 for
# 329 ends at no margin), on placement estimates one; and global routes read the long
# wires from the root tree's leaves to the receive registers' clock gates at twice
# their extracted delay (52.2 ps against 26.7 ps at FF on the north-east gate), so a
# second pass there padded 1,321 ends with 2,748 buffers that the extraction showed
# were not needed (12.4% of the cell area in release 3.2).
set hold_margin 15
global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes 200

# scan_en is held low in the functional constraints, so no repair here sees its paths
# to the scan enables, which shift mode times against a budget of 4 ns. Two delay
# cells, some 40 ps at FF, cover the 3.8 ps of hold that sign-off found missing there.
# They go on the port's own net, ahead of the port buffer, since design repair has
# split the net behind that buffer into branches that would otherwise miss them.
set scan_enable_cells 2
for {set k 0} {$k < $scan_enable_cells} {incr k} {
    set net [get_nets [string map {\\ {}} [[[$block findBTerm $scan_enable_port] getNet] getName]]]
    insert_buffer -buffer_cell $delay_cell -net $net -buffer_name ${scan_enable_port}_delay -net_name ${scan_enable_port}_delay
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
puts "bands: [join_bands] cells joined the band that they stand in"
detailed_placement
global_route -end_incremental
report_hold_cells $build_dir/cts.hold.txt
check_placement

stage_save cts
write_verilog $build_dir/cts.v

# TIMING AT SS AND FF
estimate_parasitics -global_routing
report_clock_tree $build_dir/cts.clock.txt
report_corner_slack $build_dir/cts.corners.txt
report_stage_timing $build_dir/cts
report_stage_cells $build_dir/cts
