source flow/hsr_bank/setup.tcl
source flow/hsr_bank/bands.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/report.tcl

stage_open $build_dir/pdn.odb
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use

# CHANNEL MOUTHS
# At 950 MHz the repair on global routes filled the rows at the east mouth of the
# middle column's channels, where the wires through a channel turn north and south past
# the macros' corners, and the router's last violations all stood there. Beside each
# channel's east mouth the cells are held to half density.
set mouth_width $bank_mouth_width
set mouth_reach 2.0
set mouth_density 50
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set east_column [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box xMin }]]
set column_macros {}
foreach box $macro_boxes {
    if {[$box xMin] < $east_column} { lappend column_macros [list [$box yMin] [$box yMax] [$box xMax]] }
}
set column_macros [lsort -integer -index 0 $column_macros]
set column_east [tcl::mathfunc::max {*}[lmap macro $column_macros { lindex $macro 2 }]]
set mouths 0
foreach below [lrange $column_macros 0 end-1] above [lrange $column_macros 1 end] {
    set low [lindex $below 1]
    set high [lindex $above 0]
    if {$high - $low < [ord::microns_to_dbu 1.0]} continue
    set x0 [expr {$column_east + [ord::microns_to_dbu $macro_halo_x]}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [expr {$low - [ord::microns_to_dbu $mouth_reach]}] \
        [expr {$x0 + [ord::microns_to_dbu $mouth_width]}] [expr {$high + [ord::microns_to_dbu $mouth_reach]}]]
    $blockage setMaxDensity $mouth_density
    incr mouths
}
# A product with a strip between directory columns may hold that strip to half density
# as well where the channels cross it.
if {$bank_inner_mouths} {
    set edges [lsort -integer -unique [concat [lmap box $macro_boxes { expr {[$box xMin] < $east_column ? [$box xMin] : [continue]} }]]]
    set gaps {}
    foreach box $macro_boxes {
        if {[$box xMin] >= $east_column} continue
        foreach left $edges {
            if {$left - [$box xMax] > [ord::microns_to_dbu 1.0]} { lappend gaps [list [$box xMax] $left]; break }
        }
    }
    foreach gap [lsort -unique $gaps] {
        lassign $gap gap_left gap_right
        foreach below [lrange $column_macros 0 end-1] above [lrange $column_macros 1 end] {
            set low [lindex $below 1]
            set high [lindex $above 0]
            if {$high - $low < [ord::microns_to_dbu 1.0]} continue
            set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {$gap_left + [ord::microns_to_dbu $macro_halo_x]}] \
                [expr {$low - [ord::microns_to_dbu $mouth_reach]}] [expr {$gap_right - [ord::microns_to_dbu $macro_halo_x]}] \
                [expr {$high + [ord::microns_to_dbu $mouth_reach]}]]
            $blockage setMaxDensity $mouth_density
            incr mouths
        }
    }
}
puts "channel mouths: $mouths held to $mouth_density% density"

# GLOBAL PLACEMENT
# The timing passes leave the netlist alone, since a new cell would join no band and
# be pushed out of both.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
# The legalizer takes partial blockages as full ones, so they guide the global
# placement alone.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

# The bands have placed every cell. They are taken off, so that the buffers and trees
# still to come go beside the cells that they serve and the legalizer holds all near.
set block [ord::get_db_block]
set band_boxes [dict create]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        dict lappend band_boxes [$region getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            ord::dbu_to_microns $value
        }]
    }
}
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# SCAN STITCH
puts "scan chains: [scan_stitch $scan_chain_count $scan_in_port $scan_out_port] flops"

# CLOCK PIN
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {rclk wclk} { lappend sinks [pin_center [$inst findITerm $pin]] }
    } elseif {[$master findMTerm SI] ne "NULL"} {
        lappend sinks [pin_center [$inst findITerm CLK]]
    }
}
# The released product's pin keeps the place that release 2.2's placement gave it
# (clock_pin_point), so that the H-tree's taps at the top keep theirs; the centroid of
# this placement's sinks is printed beside it. A product without a kept place takes the
# centroid.
# That centroid is moved to the middle between two of the top's landing rows, which
# the top's clock wire must pass to reach the pin.
if {[llength $clock_pin_point]} {
    set clock_point $clock_pin_point
} else {
    lassign [centroid $sinks] x y
    set pair_middle [expr {($landing_width + $landing_spacing) / 2}]
    set gap [expr {round(($y - $landing_offset - $pair_middle) / $landing_pitch - 0.5)}]
    set clock_point [list $x [expr {$landing_offset + $pair_middle + ($gap + 0.5) * $landing_pitch}]]
}
puts "clock pin: [place_clock_pin clk $clock_point] for [llength $sinks] sinks, whose centroid is [centroid $sinks]"

# SPARE GROUPS
# Each band gets a grid of groups 25 um apart over the bank's height. The middle macro
# column's channels have no rows and carry the wires between the bands, so they get
# none. The groups come after the stitch and the clock pin, so that neither sees them.
set spare_pitch 25
set points {}
# A strip narrower than two groups gets none.
set spare_room [expr {2 * [ord::dbu_to_microns [spare_width]]}]
foreach band {spine_side second} {
    foreach box [dict get $band_boxes $band] {
        if {[lindex $box 2] - [lindex $box 0] < $spare_room} continue
        set grid [spare_grid $box $spare_pitch $spare_pitch 0 [expr {[llength $points] ? [lindex $points end 1] + 1 : 0}]]
        lappend points {*}$grid
    }
}
puts "spares: [place_spare_groups $points] cells in [llength $points] groups"

# BUFFERS AND LEGALIZATION
buffer_ports -buffer_cell $port_buffer
# The functional constraints hold scan_en constant, so buffer_ports passes it by.
insert_buffer -net $scan_enable_port -buffer_cell $port_buffer -buffer_name ${scan_enable_port}_buffer \
    -net_name ${scan_enable_port}_buffered
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $bank_setup_margin -max_passes 200
detailed_placement
check_placement

stage_save place
write_verilog $build_dir/place.v

# TIMING AT SS
estimate_parasitics -placement
report_stage_timing $build_dir/place
report_stage_cells $build_dir/place
report_crossings $build_dir/place
