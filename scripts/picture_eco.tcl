source flow/$::env(PICTURE_LEVEL)/setup.tcl

set png $::env(PICTURE_PNG)
set instance_names [expr {[info exists ::env(PICTURE_INSTANCES)] ? $::env(PICTURE_INSTANCES) : ""}]
set net_names [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}]
if {[llength $instance_names] + [llength $net_names] == 0} {
    error "picture: PICTURE_INSTANCES and PICTURE_NETS are both empty"
}
if {![file exists $::env(PICTURE_DEF)]} {
    error "picture: no file $::env(PICTURE_DEF)"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OBJECTS
# Names are taken as the DEF writes them, with the hierarchy and the brackets escaped,
# and a plain hierarchical name is escaped the same way.
proc find_object {kind name} {
    global block
    foreach candidate [list $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

set instances {}
set nets {}
set missing {}
foreach name $instance_names {
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} { lappend missing "instance $name" } else { lappend instances $inst }
}
foreach name $net_names {
    set net [find_object Net $name]
    if {$net eq "NULL"} { lappend missing "net $name" } else { lappend nets $net }
}
if {[llength $missing] > 0} {
    error "picture: not in $::env(PICTURE_DEF): [join $missing {, }]"
}

# WINDOW
# A net frames the picture by its pins, which also serves a net that the ECO left
# unrouted. A wire that strays further than the margin from its pins is cut off, and
# PICTURE_AREA then gives the window.
set boxes {}
foreach inst $instances { lappend boxes [$inst getBBox] }
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} { lappend boxes [$net getTermBBox] }
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
    set numbers [lmap value $area { string is double -strict $value }]
    if {[llength $area] != 4 || 0 in $numbers} {
        error "picture: PICTURE_AREA is \"$area\", not x0 y0 x1 y1 in um"
    }
} else {
    set margin [expr {[info exists ::env(PICTURE_MARGIN)] ? $::env(PICTURE_MARGIN) : 5.0}]
    if {[llength $boxes] == 0} {
        error "picture: the named nets have no pins, so PICTURE_AREA must give the window"
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set die [$block getDieArea]
    set area [list \
        [expr {max([$die xMin], $x0 - $margin * $dbu) / double($dbu)}] \
        [expr {max([$die yMin], $y0 - $margin * $dbu) / double($dbu)}] \
        [expr {min([$die xMax], $x1 + $margin * $dbu) / double($dbu)}] \
        [expr {min([$die yMax], $y1 + $margin * $dbu) / double($dbu)}]]
}
lassign $area x0 y0 x1 y1
if {$x1 <= $x0 || $y1 <= $y0} {
    error "picture: the window $area has no area"
}

# The longer side gets about 1000 pixels unless the resolution is given.
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
} else {
    set resolution [expr {max($x1 - $x0, $y1 - $y0) / 1000.0}]
}
puts [format "picture: %d instances, %d nets in %.3f %.3f %.3f %.3f um at %.4f um a pixel" \
    [llength $instances] [llength $nets] $x0 $y0 $x1 $y1 $resolution]

# DRAWING
# The display controls and highlights need a window, as in the floorplan picture.
# Other nets' wires and the cells' pins are hidden, so the named cells stand out in
# green and the named nets' wires in yellow.
set instance_names [lmap inst $instances { $inst getName }]
set net_names [lmap net $nets { $net getName }]
set drawing {
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    foreach name $instance_names { gui::highlight_inst $name 0 }
    foreach name $net_names { gui::highlight_net $name 1 }
    save_image -area $area -resolution $resolution $png
}
file delete $png
gui::show $drawing false false

# save_image only warns when it cannot write the file.
if {![file exists $png] || [file size $png] == 0} {
    error "picture: $png was not written"
}
puts "picture: $png"
