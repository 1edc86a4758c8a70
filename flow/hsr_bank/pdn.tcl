source flow/hsr_bank/setup.tcl
source flow/hsr_bank/bands.tcl

stage_open $build_dir/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL BRIDGES
# The middle column has no rows, which would leave its macros and the two bands on
# grids of their own. For the grid stage each channel gets one row across the whole
# die in the middle of the channel, in place of the band rows at that height, and the
# band rows come back once the grid stands. The rails then join both bands and the
# column's straps with one pair of rails a channel, and the other tracks of the channel
# stay free for signals. The band rows are taken out because pdngen drops the M1 to M2
# via arrays where the followpins of two rows abut end to end, which would leave the
# cells on those rails fed along bare M1 from the far band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [middle_column] column_left column_right
set stack {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == round($column_left * $dbu)} {
        lappend stack [list [$box yMin] [$box yMax]]
    }
}
set stack [lsort -integer -index 0 $stack]
set site [[lindex [$block getRows] 0] getSite]
set bridges {}
set band_rows {}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set y [expr {([lindex $lower 1] + [lindex $upper 0]) / 2 / [$site getHeight] * [$site getHeight]}]
    set rows [lmap row [$block getRows] { expr {[[$row getBBox] yMin] == $y ? $row : [continue]} }]
    if {[llength $rows] < 2} { error "no rows on both sides of the channel at [expr {$y / double($dbu)}] um" }
    set from [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set to [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
    set orientation [[lindex $rows 0] getOrient]
    foreach row $rows {
        lappend band_rows [list [$row getName] [[$row getBBox] xMin] $y [$row getOrient] [$row getSiteCount]]
        odb::dbRow_destroy $row
    }
    lappend bridges [odb::dbRow_create $block BRIDGE_[llength $bridges] $site $from $y $orientation \
        HORIZONTAL [expr {($to - $from) / [$site getWidth]}] [$site getWidth]]
}

# CORE GRID
# The straps on M5 carry the supply pins, where the top level's M6 rows land on them.
#
# The workload draws 89 mA at 0.7 V (62.2 mW). The logic takes 8 mA of it over about
# 8,000 um2, or 1 uA/um2, so each rail carries 0.27 uA per um. M1 and M2 in parallel
# at 18 nm (1.268 and 0.832 ohm/sq) give 28 ohm/um, and a rail fed every 5.4 um drops
# 28 ohm/um x 0.27 uA/um x (2.7 um)^2 / 2 = 28 uV between straps. Its via stack to M5
# (V2 with three cuts, V3 and V4 with two, at 17.2, 17.2 and 11.8 ohm a cut) is 20 ohm
# and carries 1.5 uA. The logic's drop is therefore set by local hot spots and by rails
# left without vias, not by the strap pitch. The pitch stays at 5.4 um, where a pair
# takes 8 of the 112 M5 tracks. Along a 0.12 um strap (3.9 ohm/um) a 5.4 um column
# of logic draws 5.4 uA per um, and between landing rows 5.33 um apart that drops
# 3.9 ohm/um x 5.4 uA/um x (5.33 um)^2 / 8 = 75 uV.
#
# Each register file draws 6.7 mA (4.7 mW at the workload), about 0.35 mA on each of
# its M4 pin stripes. Sign-off draws a macro's current at its centre. From there a stripe
# (0.487 ohm/sq at 96 nm, 5.1 ohm/um) drops 1.8 mV per um to the nearest strap, and
# the two V4 cuts where a 0.12 um strap crosses the stripe drop 2.1 mV. The regular
# straps lie up to 2.7 um from a centre, so every column of macros gets an extra strap
# pair straddling its centre line. Together with the regular straps beside it, that
# leaves about 2 mV. A wider strap gains nothing here, since pdngen joins it to a 96 nm
# pin with two bar cuts, no more than now.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

# MACRO CENTRE STRAPS
# The offset is the centre of the pair's first strap, put on an M5 track.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $supply_layer]]
lassign [$track_grid getGridX] track_first track_next
set track_first [expr {$track_first / double($dbu)}]
set track_pitch [expr {$track_next / double($dbu) - $track_first}]
set centres {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
foreach centre [lsort -real -unique $centres] {
    set first [expr {$centre - ($strap_width + $strap_spacing) / 2}]
    set first [expr {$track_first + round(($first - $track_first) / $track_pitch) * $track_pitch}]
    add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $first -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_layer]

# MACRO GRID
# The register files bring their supplies out on M4 across their full width.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers [list M4 $supply_layer]

# The rails reach the die edge, where pdngen would make pins of them as well. Only the
# straps carry pins, since the top level joins the bank from above.
pdngen -dont_add_pins
foreach row $bridges { odb::dbRow_destroy $row }
foreach row $band_rows {
    lassign $row name x y orientation count
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $count [$site getWidth]
}
puts "bridges: [llength $bridges] rows of rails across the middle column"

# The straps reach over the rails on the die edge by half a rail. As pins they were
# allowed there, but as plain wires the router counts them outside the die, so they
# end at the edge.
set strap_layer [[ord::get_db_tech] findLayer $supply_layer]
set bank_top [[$block getDieArea] yMax]
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer} continue
            if {[$wire yMin] >= 0 && [$wire yMax] <= $bank_top} continue
            set box [list [$wire xMin] [expr {max([$wire yMin], 0)}] [$wire xMax] [expr {min([$wire yMax], $bank_top)}]]
            set shape [$wire getWireShapeType]
            odb::dbSBox_destroy $wire
            odb::dbSBox_create $swire $strap_layer {*}$box $shape
            incr trimmed
        }
    }
}
puts "supply straps: $trimmed ends trimmed to the die"

# SUPPLY PINS
# A pin is the piece of a strap under one of the top's landing rows, so that the
# bank's own drop is judged from where the top really feeds it, and the top spreads
# the bank's current over every crossing rather than the straps' full length.
set half_row [expr {round($landing_width / 2 * $dbu)}]
foreach net_name {VSS VDD} first [list $landing_offset [expr {$landing_offset + $landing_width + $landing_spacing}]] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set rows {}
    for {set y [expr {round($first * $dbu)}]} {$y + $half_row <= $bank_top} {incr y [expr {round($landing_pitch * $dbu)}]} {
        lappend rows $y
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer || [$wire getDY] < [$wire getDX]} continue
            foreach y $rows {
                if {$y - $half_row < [$wire yMin] || $y + $half_row > [$wire yMax]} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $strap_layer [$wire xMin] [expr {$y - $half_row}] [$wire xMax] [expr {$y + $half_row}]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "supply pins: $net_name has $count on [llength $rows] landing rows"
}

check_power_grid -net VDD
check_power_grid -net VSS

stage_save pdn
