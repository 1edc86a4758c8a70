source flow/hsr_bank/setup.tcl
source flow/common/scan.tcl
source flow/common/taps.tcl

stage_open $build_dir/synth.v
stage_constraints func

# OUTLINE
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# MACROS
# The directory ways sit in front of the spine-side band with their pins facing west.
# Four page banks stand back to back behind them (MY), facing the second band, and the
# other four face that band from the east edge. Stacked macros leave equal channels
# between them for the wires that cross from band to band.
set ways [macro_instances *u_dir/*]
set pages [macro_instances *u_pages/*]
set way_count [llength $ways]
if {$way_count < 2 || $way_count > 8 || [llength $pages] != 8} {
    error "expected 2 to 8 directory ways and 8 page banks, found $way_count and [llength $pages]"
}
set master [[lindex $ways 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set way_columns [expr {($way_count + $macros_per_column - 1) / $macros_per_column}]
set logic_width [expr {$die_width - ($way_columns + 2) * $macro_width}]
set west_strip [expr {$logic_width * $west_band_share / $way_columns}]
set slot_pitch [expr {($die_height - $macro_height) / ($macros_per_column - 1)}]

proc slot_y {slot} {
    global slot_pitch row_height die_height macro_height macros_per_column
    if {$slot == $macros_per_column - 1} { return [expr {$die_height - $macro_height}] }
    return [snap [expr {$slot * $slot_pitch}] $row_height]
}

set placements {}
for {set column 0} {$column < $way_columns} {incr column} {
    set x [snap [expr {($column + 1) * $west_strip + $column * $macro_width}] $site_width]
    set members [lrange $ways [expr {$column * $macros_per_column}] [expr {($column + 1) * $macros_per_column - 1}]]
    set count [llength $members]
    for {set k 0} {$k < $count} {incr k} {
        set slot [expr {$count == 1 ? 0 : round(double($k) * ($macros_per_column - 1) / ($count - 1))}]
        lappend placements [list [lindex $members $k] $x [slot_y $slot] R0]
    }
}
set back_x [expr {$x + $macro_width}]
set east_x [expr {$die_width - $macro_width}]
for {set k 0} {$k < 4} {incr k} {
    lappend placements [list [lindex $pages $k] $back_x [slot_y $k] MY]
    lappend placements [list [lindex $pages [expr {$k + 4}]] $east_x [slot_y $k] R0]
}
foreach placement $placements {
    lassign $placement inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Soft blockages keep the channels between the stacked middle columns for wires.
set channel_left [expr {[lindex [lindex $placements 0] 1] - $macro_halo_x}]
set channel_right [expr {$back_x + $macro_width + $macro_halo_x}]
for {set slot 0} {$slot < $macros_per_column - 1} {incr slot} {
    set bottom [expr {[slot_y $slot] + $macro_height}]
    set top [slot_y [expr {$slot + 1}]]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($channel_right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set untapped [rows_without_tap $tap_master]
if {[llength $untapped]} { error "rows without a tap: $untapped" }

# CLOCK PIN
# The clock enters on M5 at the centroid of its loads, which is where the H-tree taps
# the bank. Before placement the flops are taken as spread evenly over the free core;
# placement moves the pin to the real centroid.
set flop_count 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr flop_count }
}
set free_area [expr {$die_width * $die_height}]
set free_x [expr {$free_area * $die_width / 2}]
set free_y [expr {$free_area * $die_height / 2}]
set sinks {}
foreach placement $placements {
    set bbox [[lindex $placement 0] getBBox]
    set area [expr {$macro_width * $macro_height}]
    set free_area [expr {$free_area - $area}]
    set free_x [expr {$free_x - $area * ([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set free_y [expr {$free_y - $area * ([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    foreach pin {rclk wclk} { lappend sinks [pin_center [[lindex $placement 0] findITerm $pin]] }
}
lappend sinks {*}[lrepeat $flop_count [list [expr {$free_x / $free_area}] [expr {$free_y / $free_area}]]]
place_clock_pin clk [centroid $sinks]

# SIGNAL PINS
# Requests enter low on the spine edge and warps leave high, with control and scan
# between them. Each group gets its own stretch of the edge at a fixed pin pitch.
set track_pitch [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getPitch]) / $dbu}]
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

# SCAN FLOPS
puts "scan swap: [scan_swap $scan_twins $scan_enable_port] flops"

stage_save floorplan
