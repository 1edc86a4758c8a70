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
# grids of their own. A row laid in the middle of each channel for the rails alone, and
# taken off once the grid stands, joins them with one pair of rails a channel and their
# strap vias, and leaves the other tracks of the channel to signals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [middle_column] column_left column_right
set middle [expr {round(($column_left + $column_right) / 2 * $dbu)}]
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
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set y [expr {([lindex $lower 1] + [lindex $upper 0]) / 2 / [$site getHeight] * [$site getHeight]}]
    set west {}
    set east {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y} continue
        if {[$box xMax] <= $middle} { lappend west $row } elseif {[$box xMin] >= $middle} { lappend east $row }
    }
    if {![llength $west] || ![llength $east]} { error "no rows beside the channel at [expr {$y / double($dbu)}] um" }
    set from [tcl::mathfunc::max {*}[lmap row $west { [$row getBBox] xMax }]]
    set to [tcl::mathfunc::min {*}[lmap row $east { [$row getBBox] xMin }]]
    lappend bridges [odb::dbRow_create $block BRIDGE_[llength $bridges] $site $from $y [[lindex $west 0] getOrient] \
        HORIZONTAL [expr {($to - $from) / [$site getWidth]}] [$site getWidth]]
}

# CORE GRID
# The straps on M5 are the supply pins; the top level stacks down onto them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_layer]

# MACRO GRID
# The register files bring their supplies out on M4 across their full width.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers [list M4 $supply_layer]

# The rails reach the die edge, where pdngen would make pins of them as well. Only the
# straps become pins, since the top level joins the bank from above.
pdngen -dont_add_pins
foreach row $bridges { odb::dbRow_destroy $row }
puts "bridges: [llength $bridges] rows of rails across the middle column"
set strap_layer [[ord::get_db_tech] findLayer $supply_layer]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

stage_save pdn
