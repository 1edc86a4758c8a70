source flow/hsr_bank/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(MEASURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# Hold buffers in front of the flops' data pins, as a repair with far too much margin
# would leave them, until they take 15% of the cell area
set cell_area 0.0
set hold_area 0.0
set last 0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        set hold_area [expr {$hold_area + [area_um2 $master]}]
        set last [expr {max($last, $number)}]
    }
    if {[$master isSequential] && [$inst findITerm D] ne "NULL"} { lappend flops $inst }
}
set buffer [[ord::get_db] findMaster $port_buffer]
set added 0
while {$hold_area < 0.15 * $cell_area} {
    set flop [lindex $flops [expr {$added % [llength $flops]}]]
    set data [$flop findITerm D]
    set net [$data getNet]
    incr last
    set inst [odb::dbInst_create $block $buffer hold$last]
    set delayed [odb::dbNet_create $block hold${last}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $delayed
    $data disconnect
    $data connect $delayed
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    set cell_area [expr {$cell_area + [area_um2 $buffer]}]
    set hold_area [expr {$hold_area + [area_um2 $buffer]}]
    incr added
}
puts "extra hold: $added buffers, [format %.1f $hold_area] of [format %.1f $cell_area] um2"

file mkdir [file dirname $::env(CASE_DEF)]
write_def $::env(CASE_DEF)
