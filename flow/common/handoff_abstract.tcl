source flow/$::env(HANDOFF_LEVEL)/setup.tcl

set_thread_count $::env(THREADS)
read_db $build_dir/final.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The straps above the signal layers become pins of their nets, so that the chip's grid
# can land on any of them. The abstract writer blocks every layer that holds a shape
# over the whole outline, so those straps and the vias up to them are taken out of this
# session first. The database on disk keeps them.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel]} { lappend routing_layers [$layer getName] }
}
set pin_layers [lrange $routing_layers [expr {[lsearch $routing_layers $max_routing_layer] + 1}] \
    [lsearch $routing_layers $supply_layer]]

proc covered {box boxes} {
    foreach other $boxes {
        if {[$other getTechLayer] ne [$box getTechLayer]} continue
        if {[$other xMin] <= [$box xMin] && [$other yMin] <= [$box yMin]
            && [$other xMax] >= [$box xMax] && [$other yMax] >= [$box yMax]} { return 1 }
    }
    return 0
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} continue
    set pin_boxes {}
    foreach bpin [$bterm getBPins] { lappend pin_boxes {*}[$bpin getBoxes] }
    set added 0
    set removed {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] in $pin_layers} { lappend removed $box }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $pin_layers} continue
            if {![covered $box $pin_boxes]} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr added
            }
            lappend removed $box
        }
    }
    foreach box $removed { odb::dbSBox_destroy $box }
    puts "abstract: [$net getName] [llength [$bterm getBPins]] pin shapes, $added from straps, [llength $removed] shapes on $pin_layers left out"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
