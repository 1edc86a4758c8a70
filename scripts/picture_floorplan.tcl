source flow/$::env(PICTURE_LEVEL)/setup.tcl

set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "floorplan"}]
if {$view ni {floorplan supply}} {
    error "picture: PICTURE_VIEW is $view, not floorplan or supply"
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set png $::env(PICTURE_PNG)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# H-TREE AND L1 BUS
# The tree is followed from the clk port through the hand-placed buffers, whose names
# end as in the clock tree stage, so the spine's own trees are left out.
set htree_nets {}
set l1_nets {}
if {$view eq "floorplan"} {
    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL"} {
        error "picture: no clk port in $::env(PICTURE_DEF)"
    }
    set pending [list [$clock_port getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        lappend htree_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^clk_(trunk_\d+|root|htree)$|_clk_branch$} [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match l1_* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend l1_nets [[$bterm getNet] getName] }
    }
    set taps [llength [lsearch -all $htree_nets *_clk_branch_out]]
    puts "picture: H-tree of [llength $htree_nets] nets with $taps bank taps, L1 bus of [llength $l1_nets] nets"
    if {$taps == 0 || [llength $l1_nets] == 0} {
        error "picture: the H-tree or the L1 bus was not found"
    }
}

# VIEWS
# Without a window the display controls and highlights are ignored, with only a note
# in the log, so each view is drawn in a hidden window that does not load saved
# settings.
#
# In the floorplan the supply straps on M5 to M7 and the spine's wiring would cover
# the banks and the cells as M8 and M9 do, so the only wires drawn are the
# highlights: the H-tree in green and the L1 bus in cyan.
set floorplan {
    gui::set_display_controls "Layers/*" visible true
    foreach layer {V7 M8 V8 M9} { gui::set_display_controls "Layers/$layer" visible false }
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach net $htree_nets { gui::highlight_net $net 0 }
    foreach net $l1_nets { gui::highlight_net $net 2 }
    save_image -resolution $resolution $png
}
set supply {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9} { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Regions" visible false
    save_image -resolution $resolution $png
}
file delete $png
gui::show [set $view] false false

# save_image only warns when it cannot write the file.
if {![file exists $png] || [file size $png] == 0} {
    error "picture: $png was not written"
}
puts "picture: $png, $view view at $resolution um a pixel"
