source flow/hsr_bank/setup.tcl
source flow/hsr_bank/bands.tcl
source flow/common/scan.tcl
source flow/common/taps.tcl

stage_open $build_dir/synth.v
stage_constraints func

# OUTLINE
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# SCAN FLOPS
# Swapped before the bands are split, since a swap makes new instances.
puts "scan swap: [scan_swap $scan_twins $scan_enable_port] flops"

# BANDS
# The directory ways face the spine-side band, the page banks face the second band,
# and every port is on the spine edge.
set ways [macro_instances *u_dir/*]
set pages [macro_instances *u_pages/*]
set way_count [llength $ways]
if {$way_count < 2 || $way_count > 8 || [llength $pages] != 8} {
    error "expected 2 to 8 directory ways and 8 page banks, found $way_count and [llength $pages]"
}
set macro_sides [dict create]
foreach inst $ways { dict set macro_sides $inst 0 }
foreach inst $pages { dict set macro_sides $inst 1 }
set sides [split_bands $band_patterns $macro_sides $band_fanout {*}$band_share_range]

# Placement adds a buffer at every port, beside the spine edge.
set port_buffer_area [expr {[llength [$block getBTerms]] * [master_area [[ord::get_db] findMaster $port_buffer]]}]
set band_area [list $port_buffer_area 0.0]
dict for {inst side} $sides {
    lset band_area $side [expr {[lindex $band_area $side] + [cell_area $inst]}]
}
puts [format "bands: %.1f um2 on the spine side with the port buffers, %.1f um2 in the second band" {*}$band_area]

# PIN GRID
# The register file's pins are stubs on M4 at its west edge. The router reaches them
# only on an M4 track and under an M5 track, so each macro origin is moved until the
# pins lie on both. Rounding is floor or nearest.
set master [[lindex $ways 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pin_box [lindex [[lindex [[$master findMTerm rdata_out\[0\]] getMPins] 0] getGeometry] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_layer_macro [$pin_box getTechLayer]
set above_layer [$tech findRoutingLayer [expr {[$pin_layer_macro getRoutingLevel] + 1}]]

proc track_pattern {layer axis} {
    global block dbu
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [expr {[lindex $tracks 0] / double($dbu)}] [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
}
lassign [track_pattern $pin_layer_macro y] track_y0 track_y_pitch
lassign [track_pattern $above_layer x] track_x0 track_x_pitch

proc onto_tracks {origin pin offset pitch rounding} {
    set steps [expr {($origin + $pin - $offset) / $pitch}]
    set steps [expr {$rounding eq "floor" ? floor($steps + 1e-6) : round($steps)}]
    expr {round(($offset + $steps * $pitch - $pin) * $::dbu) / double($::dbu)}
}

proc macro_x {x} {
    global pin_x track_x0 track_x_pitch
    onto_tracks $x $pin_x $track_x0 $track_x_pitch floor
}

# Whether a track of the layer above crosses the pins of a macro at x.
proc pins_under_track {x orientation} {
    global macro_width pin_box dbu track_x0 track_x_pitch
    set low [expr {[$pin_box xMin] / double($dbu)}]
    set high [expr {[$pin_box xMax] / double($dbu)}]
    if {$orientation eq "MY"} { lassign [list [expr {$macro_width - $high}] [expr {$macro_width - $low}]] low high }
    set first [expr {ceil(($x + $low - $track_x0) / $track_x_pitch - 1e-6)}]
    expr {$track_x0 + $first * $track_x_pitch <= $x + $high + 1e-6}
}

# MACROS
# The directory ways sit in columns in front of the spine-side band with their pins
# facing west. Four page banks stand back to back behind the last column (MY), facing
# the second band, and the other four face that band from the east edge. The spine-side
# band is as wide as its cells need at its planned density, past the halo, shared
# between the strips in front of the directory columns by the product's shares, and the
# second band takes the rest. Stacked macros reach the die's north and south edges and
# leave equal channels between them, the widest that the outline allows. A product may
# stack the middle columns lower (bank_stack_height) and leave rows across them at the
# south edge for the second band.
set way_columns [expr {($way_count + $macros_per_column - 1) / $macros_per_column}]
if {[llength $bank_strip_shares] != $way_columns} {
    error "[llength $bank_strip_shares] strip shares for $way_columns directory columns"
}

set top_slot [onto_tracks [expr {$die_height - $macro_height}] $pin_y $track_y0 $track_y_pitch floor]
set slot_pitch [expr {$top_slot / ($macros_per_column - 1)}]
set stack_base [expr {[llength $bank_stack_height] ? $die_height - $bank_stack_height : 0.0}]
set middle_pitch [expr {($top_slot - $stack_base) / ($macros_per_column - 1)}]
proc slot_y {slot {base 0.0} {pitch ""}} {
    global slot_pitch pin_y track_y0 track_y_pitch
    if {$pitch eq ""} { set pitch $slot_pitch }
    onto_tracks [expr {$base + $slot * $pitch}] $pin_y $track_y0 $track_y_pitch nearest
}

set placements {}
set strip_end 0.0
for {set column 0} {$column < $way_columns} {incr column} {
    set strip [expr {$macro_halo_x + [lindex $bank_strip_shares $column] * [lindex $band_area 0] \
        / ($spine_band_density * $die_height)}]
    set x [macro_x [expr {$strip_end + $strip}]]
    set strip_end [expr {$x + $macro_width + $macro_halo_x}]
    set members [lrange $ways [expr {$column * $macros_per_column}] [expr {($column + 1) * $macros_per_column - 1}]]
    set count [llength $members]
    for {set k 0} {$k < $count} {incr k} {
        set slot [expr {$count == 1 ? 0 : round(double($k) * ($macros_per_column - 1) / ($count - 1))}]
        lappend placements [list [lindex $members $k] $x [slot_y $slot $stack_base $middle_pitch] R0]
    }
}
# The page banks abut the ways, since a gap narrower than the spacing rule between their
# obstructions is a violation. Their pins then lie off the middle of an M5 track, but
# still under it.
set back_x [expr {$x + $macro_width}]
if {![pins_under_track $back_x MY]} { error "no M5 track over the pins of the page banks at x $back_x um" }
set east_x [macro_x [expr {$die_width - $macro_width}]]
for {set k 0} {$k < 4} {incr k} {
    lappend placements [list [lindex $pages $k] $back_x [slot_y $k $stack_base $middle_pitch] MY]
    lappend placements [list [lindex $pages [expr {$k + 4}]] $east_x [slot_y $k] R0]
}
foreach placement $placements {
    lassign $placement inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc stack_text {placements x} {
    set slots [lsort -real [lmap placement $placements { expr {[lindex $placement 1] == $x ? [lindex $placement 2] : [continue]} }]]
    set channels [lmap low [lrange $slots 0 end-1] high [lrange $slots 1 end] { format %.3f [expr {$high - $low - $::macro_height}] }]
    return "at [join [lmap slot $slots { format %.3f $slot }] { }] um, channels [join $channels { }] um"
}
puts "macros: middle columns at [format %.3f [lindex $placements 0 1]] to [format %.3f [expr {$back_x + $macro_width}]] um\
    [stack_text $placements $back_x], east at [format %.3f $east_x] um [stack_text $placements $east_x]"

# CHANNELS
# The middle columns keep no rows, so the channels between their macros are left to the
# wires that cross from band to band, with no cells, rails or strap vias on their
# tracks. A column span is a directory column with its halos, the last one with the
# page banks behind it.
set spans {}
foreach placement $placements {
    if {[lindex $placement 3] ne "R0" || [lindex $placement 1] >= $east_x} continue
    set left [expr {[lindex $placement 1] - $macro_halo_x}]
    set right [expr {[lindex $placement 1] + $macro_width + $macro_halo_x}]
    if {[lindex $placement 1] + $macro_width == $back_x} { set right [expr {$back_x + $macro_width + $macro_halo_x}] }
    lappend spans [list [expr {floor($left / $site_width + 1e-6) * $site_width}] \
        [expr {ceil($right / $site_width - 1e-6) * $site_width}]]
}
set spans [lsort -unique -real -index 0 $spans]
set column_left [lindex $spans 0 0]
set column_right [lindex $spans end 1]
set free_top [expr {floor(($stack_base - $macro_halo_y) / $row_height + 1e-6) * $row_height}]
set cut 0
foreach span $spans {
    lassign $span span_left span_right
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        if {$x1 <= $span_left || $x0 >= $span_right} continue
        if {[$box yMax] / double($dbu) <= $free_top + 1e-6} continue
        set name [$row getName]
        set orientation [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        foreach {from to suffix} [list $x0 [expr {min($x1, $span_left)}] west [expr {max($x0, $span_right)}] $x1 east] {
            set count [expr {round(($to - $from) / $site_width)}]
            if {$count <= 0} continue
            odb::dbRow_create $block ${name}_$suffix $site [expr {round($from * $dbu)}] $y $orientation HORIZONTAL \
                $count [$site getWidth]
        }
        incr cut
    }
}
puts "channels: $cut rows cut at [join [lmap span $spans { format "%.3f to %.3f" {*}$span }] {, }] um"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set untapped [rows_without_tap $tap_master]
if {[llength $untapped]} { error "rows without a tap: $untapped" }

# BAND REGIONS
# Each band spans the rows between its macro halos over the full height, and holds
# every cell of its side through global placement. The spine-side band is the strip in
# front of each directory column.
set east_edge [expr {floor(($east_x - $macro_halo_x) / $site_width + 1e-6) * $site_width}]
set spine_boxes {}
set strip_left 0
foreach span $spans {
    lappend spine_boxes [list $strip_left 0 [lindex $span 0] $die_height]
    set strip_left [lindex $span 1]
}
set second_boxes [list [list $column_right 0 $east_edge $die_height]]
if {$free_top > 0} {
    foreach span $spans { lappend second_boxes [list [lindex $span 0] 0 [lindex $span 1] $free_top] }
}
set band_boxes [list $spine_boxes $second_boxes]
set groups {}
foreach band [dict keys $band_patterns] boxes $band_boxes {
    set region [odb::dbRegion_create $block $band]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
            [expr {round($y1 * $dbu)}]
    }
    lappend groups [odb::dbGroup_create $region $band]
}
set members {0 0}
dict for {inst side} $sides {
    [lindex $groups $side] addInst $inst
    lset members $side [expr {[lindex $members $side] + 1}]
}
foreach band [dict keys $band_patterns] boxes $band_boxes count $members area $band_area {
    set room [::tcl::mathop::+ 0.0 {*}[lmap box $boxes { expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])} }]]
    puts [format "region %s: %d instances, %.1f um2 at x %s um, %.1f%% of its rows" $band $count $area \
        [join [lmap box $boxes { format "%.3f to %.3f" [lindex $box 0] [lindex $box 2] }] {, }] [expr {100 * $area / $room}]]
}

# CLOCK PIN
# The clock enters on M5 at the centroid of its loads, which is where the H-tree taps
# the bank. Before placement each flop is taken at the middle of its band; placement
# moves the pin to the real centroid.
set sinks {}
foreach placement $placements {
    foreach pin {rclk wclk} { lappend sinks [pin_center [[lindex $placement 0] findITerm $pin]] }
}
set middles [lmap boxes $band_boxes {
    list [expr {([lindex $boxes 0 0] + [lindex $boxes 0 2]) / 2}] [expr {$die_height / 2}]
}]
dict for {inst side} $sides {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend sinks [lindex $middles $side] }
}
place_clock_pin clk [centroid $sinks]

# SIGNAL PINS
# Requests enter low on the spine edge and warps leave high, with control and scan
# between them. Each group gets its own stretch of the edge at a fixed pin pitch.
set track_pitch [expr {double([[$tech findLayer $pin_layer] getPitch]) / $dbu}]
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch}]
set group_pins {}
dict for {group patterns} $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    dict set group_pins $group $names
}
set request_span [expr {[llength [dict get $group_pins requests]] * $pin_pitch}]
set control_span [expr {[llength [dict get $group_pins control]] * $pin_pitch}]
set warp_span [expr {[llength [dict get $group_pins warps]] * $pin_pitch}]
set request_top [expr {$pin_margin + $request_span}]
set warp_bottom [expr {$die_height - $pin_margin - $warp_span}]
set control_bottom [expr {($request_top + $warp_bottom - $control_span) / 2}]
if {$warp_bottom - $request_top < $control_span + 2 * $pin_margin} {
    error "the west edge is too short for [llength [concat {*}[dict values $group_pins]]] pins at $pin_pitch um"
}
set regions [dict create \
    requests [list $pin_margin $request_top] \
    control [list $control_bottom [expr {$control_bottom + $control_span}]] \
    warps [list $warp_bottom [expr {$die_height - $pin_margin}]]]
dict for {group range} $regions {
    set_io_pin_constraint -pin_names [dict get $group_pins $group] -region left:[join $range -]
}
place_pins -hor_layers $pin_layer -ver_layers $clock_pin_layer \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks

stage_save floorplan
