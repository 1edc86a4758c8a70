source flow/hsr_bank/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/place.def
set block [ord::get_db_block]

# A page bank of the middle column turned R0, so its pins face the directory's back
set page [lindex [macro_instances *u_pages/*] 0]
$page setPlacementStatus PLACED
$page setOrient R0
$page setPlacementStatus FIRM

# The idle flag moved to the north edge
set pin [lindex [[$block findBTerm sts_idle] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMax] / 2}]
set y [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {$y - 84}] [expr {$x + 12}] $y

# One VDD rail on M2 lost its cuts up to the straps
set net [$block findNet VDD]
foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] eq "FOLLOWPIN" && [[$wire getTechLayer] getName] eq "M2"} {
            set rail $wire
            break
        }
    }
    if {[info exists rail]} break
}
set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {[[$via getBottomLayer] getName] eq "M2" && ([$wire yMin] + [$wire yMax]) / 2 == $rail_y
            && $x >= [$rail xMin] && $x <= [$rail xMax]} {
            odb::dbSBox_destroy $wire
        }
    }
}

# A spare XOR2 moved one site east, onto the NAND4 beside it
set spare [$block findInst spare_r2_c1_xor2_0]
set location [$spare getLocation]
$spare setPlacementStatus PLACED
$spare setLocation [expr {[lindex $location 0] + [[[lindex [$block getRows] 0] getSite] getWidth]}] [lindex $location 1]
$spare setPlacementStatus FIRM

# A spare NOR2's input taken off its tie onto the reset, its output still open
set input [[$block findInst spare_r3_c0_nor2_0] findITerm A]
$input disconnect
$input connect [[$block findBTerm rst_n] getNet]

file mkdir $build_dir/tests
write_def $build_dir/tests/bad_floorplan.def
