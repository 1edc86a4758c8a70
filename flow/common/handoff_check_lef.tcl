source flow/$::env(HANDOFF_LEVEL)/setup.tcl

set lef $::env(HANDOFF_LEF)
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_lef -library $lef

set faults 0
proc fail {text} {
    incr ::faults
    puts "handoff-check: FAIL $text"
}

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

proc box_text {x0 y0 x1 y1} { join [lmap value [list $x0 $y0 $x1 $y1] { microns $value }] " " }

# EXPECTED LAYERS
# The abstract blocks every signal layer of the level. The supply pins lie on the
# layers above them up to the top supply layer, or on the supply layer where that is
# a signal layer too.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel]} { lappend routing_layers [$layer getName] }
}
set top_signal [lsearch $routing_layers $max_routing_layer]
set top_supply [lsearch $routing_layers $supply_layer]
set blocked_layers [lrange $routing_layers 0 $top_signal]
set supply_pin_layers [lrange $routing_layers [expr {min($top_signal + 1, $top_supply)}] $top_supply]

# OUTLINE
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "handoff-check: FAIL $lef has no macro $design"
    exit 1
}
set die [$block getDieArea]
if {![$master isBlock]} { fail "$design is not of class BLOCK" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "size [microns [$master getWidth]] x [microns [$master getHeight]], die [microns [$die dx]] x [microns [$die dy]]"
}

# SIGNAL PINS
# Every port of the routed layout is a pin of the abstract, with the same shape on
# the same layer, and the abstract has no pin besides.
proc pin_shapes {boxes} {
    set shapes {}
    foreach box $boxes {
        lappend shapes "[[$box getTechLayer] getName] [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    lsort $shapes
}

set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    dict set ports [$bterm getName] [pin_shapes $boxes]
}

set pins [dict create]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$mterm getName] $boxes
    } else {
        dict set pins [$mterm getName] [pin_shapes $boxes]
    }
}

set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
if {[llength $missing]} { fail "[llength $missing] ports without a pin, first [lindex [lsort $missing] 0]" }
if {[llength $extra]} { fail "[llength $extra] pins without a port, first [lindex [lsort $extra] 0]" }
set moved {}
dict for {name shapes} $ports {
    if {[dict exists $pins $name] && [dict get $pins $name] ne $shapes} { lappend moved $name }
}
if {[llength $moved]} {
    set name [lindex [lsort $moved] 0]
    fail "[llength $moved] pins differ from their ports, first $name: [dict get $pins $name] against [dict get $ports $name]"
}

set pin_layers [lsort -unique [lmap shape [concat {*}[dict values $pins]] { lindex $shape 0 }]]
set high_pins [lmap layer $pin_layers { expr {$layer in $blocked_layers ? [continue] : $layer} }]
if {[llength $high_pins]} { fail "signal pins on $high_pins, above $max_routing_layer" }

# OBSTRUCTIONS
set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel]} { lappend obstruction_layers [$layer getName] }
}
set obstruction_layers [lmap name $routing_layers { expr {$name in $obstruction_layers ? $name : [continue]} }]
if {$obstruction_layers ne $blocked_layers} {
    fail "obstructions on $obstruction_layers, expected on $blocked_layers"
}

# SUPPLY PINS
# Each supply net is a pin on every expected layer, and every strap of the net on the
# layers above the signal layers lies inside a pin shape.
set straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $supply_pins $name]} {
        fail "no supply pin $name"
        continue
    }
    set boxes [dict get $supply_pins $name]
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {$layers ne [lsort $supply_pin_layers]} { fail "$name pins on $layers, expected on $supply_pin_layers" }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $supply_pin_layers || $layer in $blocked_layers} continue
            incr straps
            set inside 0
            foreach box $boxes {
                if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$wire xMin] && [$box yMin] <= [$wire yMin]
                    && [$box xMax] >= [$wire xMax] && [$box yMax] >= [$wire yMax]} { set inside 1; break }
            }
            if {!$inside} {
                fail "$name strap on $layer at [box_text [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] is no pin"
            }
        }
    }
}

set counts [lmap name [lsort [dict keys $supply_pins]] { string cat $name " " [llength [dict get $supply_pins $name]] }]
if {$faults} {
    puts "handoff-check: $design abstract FAIL, $faults faults"
    exit 1
}
puts "handoff-check: $design abstract PASS, [dict size $pins] signal pins on $pin_layers, obstructions on\
    [lindex $blocked_layers 0] to [lindex $blocked_layers end], supply pins on $supply_pin_layers\
    ([join $counts {, }] shapes, $straps straps above the signal layers)"
