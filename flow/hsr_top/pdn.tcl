source flow/hsr_top/setup.tcl

stage_open $build_dir/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis. The
# values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Straps on M6 and above run over the whole die. M5 and the rails stop at the banks,
# which hold M1 to M5 themselves.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer strap} $straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing above M6, so both joins get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks bring their supplies out as pins on their M5 straps, one under each
# crossing of an M6 landing row of the same net.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $block_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid banks -layers [list $block_top_layer M6]

# The rails and the lower straps reach the die edge, where pdngen would make pins of
# them as well. Only the straps on the top layer become pins, where the SM's grid
# lands on the unit.
pdngen -dont_add_pins
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $supply_layer]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $pin_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

stage_save pdn
