source flow/hsr_top/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/place.def
set block [ord::get_db_block]

# The north-east bank mirrored like the west pair, so its pins face the die edge
set bank [$block findInst u_bank_ne]
$bank setPlacementStatus PLACED
$bank setLocationOrient MY
$bank setPlacementStatus FIRM

# A hit lane's valid moved to the north edge over a bank, on M8
set pin [lindex [[$block findBTerm {hit_valid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMax] / 8}]
set y [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] [expr {$x - 400}] [expr {$y - 800}] [expr {$x + 400}] $y

# A spare flop put on a chain ahead of the last flop of the core's first chain
set spare [$block findInst spare_r4_c1_flop_0]
set net [[$block findBTerm "$scan_out_port\[$scan_first_chain\]"] getNet]
while {1} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[[$driver getMaster] findMTerm SI] ne "NULL"} break
    set net [[$driver findITerm A] getNet]
}
set shift_in [$driver findITerm SI]
set chain_net [$shift_in getNet]
$shift_in disconnect
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
set spare_out [odb::dbNet_create $block spare_on_chain]
[$spare findITerm QN] connect $spare_out
$shift_in connect $spare_out

file mkdir $build_dir/tests
write_def $build_dir/tests/bad_floorplan.def
