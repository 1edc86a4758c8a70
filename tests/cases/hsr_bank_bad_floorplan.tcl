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

file mkdir $build_dir/tests
write_def $build_dir/tests/bad_floorplan.def
