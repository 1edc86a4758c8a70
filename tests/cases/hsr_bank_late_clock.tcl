source flow/hsr_bank/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(MEASURE_DEF)
set block [ord::get_db_block]

# A chain of 40 buffers in front of the clock pin of the first flop by name, so that
# one sink arrives far behind the rest of the tree
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} { lappend flops [list [$inst getName] $inst] }
}
set flop [lindex [lsort -index 0 $flops] 0 1]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set buffer [[ord::get_db] findMaster $port_buffer]
for {set k 0} {$k < 40} {incr k} {
    set inst [odb::dbInst_create $block $buffer late_clock_$k]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_${k}_net]
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
}
$clock_pin connect $net
puts "late clock: 40 buffers ahead of [$flop getName]/CLK"

file mkdir [file dirname $::env(CASE_DEF)]
write_def $::env(CASE_DEF)
