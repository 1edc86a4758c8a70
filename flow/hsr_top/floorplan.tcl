source flow/hsr_top/setup.tcl
source flow/common/scan.tcl
source flow/common/taps.tcl

stage_open $build_dir/synth.v
stage_constraints func

# OUTLINE
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster $block_master]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set spine_width [expr {$spine_sites * [$site getWidth] / double($dbu)}]
set channel_height [expr {$channel_rows * [$site getHeight] / double($dbu)}]
set die_width [expr {2 * $bank_width + $spine_width}]
set die_height [expr {2 * $bank_height + $channel_height}]
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# The west pair is the east pair mirrored about the spine, so that every bank faces
# the spine with its pin edge. All four sit flush with the die corners.
set spine_left $bank_width
set spine_right [expr {$bank_width + $spine_width}]
set channel_bottom $bank_height
set channel_top [expr {$bank_height + $channel_height}]
set banks {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $bank_master} continue
    if {![regexp {_([ns])([we])$} [$inst getName] -> half side]} {
        error "no compass point in the bank instance [$inst getName]"
    }
    set x [expr {$side eq "w" ? 0 : $spine_right}]
    set y [expr {$half eq "s" ? 0 : $channel_top}]
    set orientation [expr {$side eq "w" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend banks $inst
}
if {[llength $banks] != 4} { error "expected 4 banks, found [llength $banks]" }

# TAPS
# Rows remain only in the spine column and in the channel.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set untapped [rows_without_tap $tap_master]
if {[llength $untapped]} { error "rows without a tap: $untapped" }

# PIN SLOTS
# A slot is every few tracks of a layer, off the straps that the grid will lay there.
# The grid puts the middle of the first strap of a pair at the offset.
proc on_strap {layer position} {
    global straps strap_clearance
    if {![dict exists $straps $layer]} { return 0 }
    lassign [dict get $straps $layer] width spacing pitch offset
    set pair [expr {2 * $width + $spacing + 2 * $strap_clearance}]
    set step [expr {floor(($position - $offset) / $pitch)}]
    foreach k [list [expr {$step - 1}] $step [expr {$step + 1}]] {
        set low [expr {$offset + $k * $pitch - $width / 2 - $strap_clearance}]
        if {$position > $low && $position < $low + $pair} { return 1 }
    }
    return 0
}

proc pin_slots {layer_name from to} {
    global block tech dbu pin_spacing_tracks
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set slots {}
    set count 0
    foreach track $tracks {
        set position [expr {double($track) / $dbu}]
        if {$position < $from || $position > $to} continue
        if {[incr count] % $pin_spacing_tracks} continue
        if {[on_strap $layer_name $position]} continue
        lappend slots [list $position $layer_name]
    }
    return $slots
}

# Ports by pattern, in the order of the patterns and by bit within each.
proc ports_matching {patterns} {
    global block
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found} { lappend names $name }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc pin_location {edge position} {
    global die_width die_height
    switch $edge {
        south { list $position 0 }
        north { list $position $die_height }
        west  { list 0 $position }
        east  { list $die_width $position }
    }
}

# Each pin is given on the die edge and moved inward by half its length, which the
# pin placer reports for every pin.
suppress_message PPL 70

proc spread_pins {names slots edge} {
    set count [llength $names]
    set available [llength $slots]
    if {$count > $available} { error "$count pins for $available slots on the $edge edge" }
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $slots [expr {int(($k + 0.5) * $available / $count)}]] position layer
        place_pin -pin_name [lindex $names $k] -layer $layer -location [pin_location $edge $position] \
            -force_to_die_boundary
    }
}

# SOUTH PINS
# The clocks take the M7 slots nearest the middle of the spine, where the trunk rises.
# The other ports share the rest of the spine's width in interface order.
set south_slots {}
foreach layer $vertical_pin_layers {
    lappend south_slots {*}[pin_slots $layer $spine_left $spine_right]
}
set south_slots [lsort -real -index 0 $south_slots]
set middle [expr {($spine_left + $spine_right) / 2}]
foreach port $clock_ports {
    set best -1
    for {set k 0} {$k < [llength $south_slots]} {incr k} {
        lassign [lindex $south_slots $k] position layer
        if {$layer ne $clock_pin_layer} continue
        if {$best < 0 || abs($position - $middle) < abs([lindex $south_slots $best 0] - $middle)} { set best $k }
    }
    place_pin -pin_name $port -layer $clock_pin_layer \
        -location [pin_location south [lindex $south_slots $best 0]] -force_to_die_boundary
    set south_slots [lreplace $south_slots $best $best]
}
spread_pins [ports_matching $south_pin_order] $south_slots south

# NORTH PINS
# Warps leave over the spine. Where its width is too short they spread over the
# north banks on the one layer that crosses them.
set warp_ports [ports_matching $north_pins]
set reach 0.0
while {1} {
    set north_slots {}
    foreach layer $vertical_pin_layers {
        set widen [expr {$layer eq $spread_pin_layer ? $reach : 0}]
        lappend north_slots {*}[pin_slots $layer [expr {$spine_left - $widen}] [expr {$spine_right + $widen}]]
    }
    if {[llength $north_slots] >= [llength $warp_ports] || $reach >= $bank_width} break
    set reach [expr {$reach + 1.0}]
}
spread_pins $warp_ports [lsort -real -index 0 $north_slots] north
puts "warp pins: [llength $warp_ports] over [format %.1f [expr {$spine_width + 2 * $reach}]] um"

# L1 PINS
# The fill bus crosses the north banks at the gap between their request and warp
# pins, clear of the channel. Bit k enters and leaves at the same height.
proc master_pin_span {master pattern} {
    global dbu
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set bottom [expr {double([$box yMin]) / $dbu}]
                set top [expr {double([$box yMax]) / $dbu}]
                if {$low eq "" || $bottom < $low} { set low $bottom }
                if {$high eq "" || $top > $high} { set high $top }
            }
        }
    }
    list $low $high
}

set request_top [lindex [master_pin_span $bank_master req_*] 1]
set warp_bottom [lindex [master_pin_span $bank_master wrp_*] 0]
set l1_middle [expr {$channel_top + ($request_top + $warp_bottom) / 2}]
set l1_in_ports [ports_matching $west_pins]
set l1_out_ports [ports_matching $east_pins]
if {[llength $l1_in_ports] != [llength $l1_out_ports]} { error "L1 ports differ in number" }
set l1_slots [pin_slots $l1_pin_layer [expr {$channel_top + $macro_halo_y}] $die_height]
set nearest 0
for {set k 0} {$k < [llength $l1_slots]} {incr k} {
    if {abs([lindex $l1_slots $k 0] - $l1_middle) < abs([lindex $l1_slots $nearest 0] - $l1_middle)} { set nearest $k }
}
set count [llength $l1_in_ports]
set first [expr {max(0, min($nearest - $count / 2, [llength $l1_slots] - $count))}]
set l1_slots [lrange $l1_slots $first [expr {$first + $count - 1}]]
spread_pins $l1_in_ports $l1_slots west
spread_pins $l1_out_ports $l1_slots east
set l1_bottom [lindex $l1_slots 0 0]
set l1_top [lindex $l1_slots end 0]

# SCAN FLOPS
# Swapped before the regions are drawn, since a swap makes new instances.
puts "scan swap: [scan_swap $scan_twins $scan_enable_port $scan_twin_overrides] flops"

# SPINE REGIONS
# The bands tile the spine column from south to north. The south pair's band reaches
# from the south band to the channel, and the bands north of the channel follow the
# L1 pins.
set bands [dict create \
    south          [list 0 $south_band] \
    south_pair     [list $south_band $channel_bottom] \
    north_requests [list $channel_top $l1_bottom] \
    l1             [list $l1_bottom $l1_top] \
    north_end      [list $l1_top $die_height]]

proc band_at {y} {
    global bands
    set best ""
    dict for {name range} $bands {
        lassign $range bottom top
        set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

set groups [dict create]
dict for {name range} $bands {
    lassign $range bottom top
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($spine_left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($spine_right * $dbu)}] [expr {round($top * $dbu)}]
    dict set groups $name [odb::dbGroup_create $region $name]
}

# The bank that a register drives, through buffers and inverters.
proc driven_bank {inst} {
    global bank_master
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    for {set depth 0} {$depth < 3 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {$master eq $bank_master} { return [$load getName] }
                if {[$master isSequential] || [llength [$master getMTerms]] > 4} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set pending $next
    }
    return ""
}

# Registers join their band by name.
set band_of [dict create]
set cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set chosen ""
    dict for {band patterns} $region_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set chosen $band; break }
        }
        if {$chosen ne ""} break
    }
    foreach pattern $request_registers {
        if {$chosen eq "" && [string match $pattern $name]} {
            set chosen [expr {[string match *_n? [driven_bank $inst]] ? "north_requests" : "south"}]
        }
    }
    if {$chosen eq ""} {
        lappend cells $inst
    } else {
        dict set band_of $inst $chosen
    }
}
set named [dict size $band_of]

# Each other cell joins the band where most of its neighbours are, ports and bank pins
# counting by their height, so that logic stays beside the registers that it serves.
# Nets of many pins carry clocks, resets, enables and selects, so they vote only for
# cells that no other net decides.
proc neighbours_of {inst fanout} {
    global dbu
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[[$other_inst getMaster] isBlock]} {
                lappend found [band_at [expr {([[$other getBBox] yMin] + [[$other getBBox] yMax]) / 2.0 / $dbu}]]
            } else {
                lappend found $other_inst
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend found [band_at [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    return $found
}

proc vote {cells fanout} {
    global bands band_of
    set neighbours [dict create]
    foreach inst $cells {
        if {![dict exists $band_of $inst]} { dict set neighbours $inst [neighbours_of $inst $fanout] }
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {inst others} $neighbours {
            if {[dict exists $band_of $inst]} continue
            set votes [dict create]
            foreach other $others {
                if {[dict exists $bands $other]} {
                    dict incr votes $other
                } elseif {[dict exists $band_of $other]} {
                    dict incr votes [dict get $band_of $other]
                }
            }
            if {![dict size $votes]} continue
            dict set band_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set changed 1
        }
    }
}

vote $cells $vote_fanout
vote $cells [llength [$block getInsts]]

set members [dict create]
dict for {inst band} $band_of {
    [dict get $groups $band] addInst $inst
    dict incr members $band
}
dict for {band range} $bands {
    set count [expr {[dict exists $members $band] ? [dict get $members $band] : 0}]
    puts [format "region %s: %d instances, %.2f to %.2f um" $band $count {*}$range]
}
puts "regions: $named registers by name, [expr {[dict size $band_of] - $named}] cells by their neighbours,\
    [expr {[llength $cells] + $named - [dict size $band_of]}] free"

stage_save floorplan
