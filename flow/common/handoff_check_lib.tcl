source flow/$::env(HANDOFF_LEVEL)/setup.tcl

set view_dir $::env(HANDOFF_DIR)
set arc_from $::env(HANDOFF_ARC_FROM)
set arc_to $::env(HANDOFF_ARC_TO)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : $design}]
set checked [expr {[info exists ::env(HANDOFF_CHECKED_INPUT)] ? $::env(HANDOFF_CHECKED_INPUT) : ""}]
set corners {SS TT FF}

set faults 0
proc fail {text} {
    incr ::faults
    puts "handoff-check: FAIL $text"
}

# VIEWS
# Each corner's model is read into a corner of its own, and one instance of the
# design is timed through the handoff's abstract and models alone.
define_corners {*}$corners
read_lef $tech_lef
read_lef -library $view_dir/$design.lef
foreach corner $corners { read_liberty -corner $corner $view_dir/${model}_$corner.lib }

set master [[ord::get_db] findMaster $design]
set pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]

# A pin of a bus is reached through the whole bus, as wide as the abstract has it.
set nets {}
set declarations {}
set connections {}
foreach {direction pin net} [list input $arc_from clock output $arc_to result input $checked checked] {
    if {$pin eq ""} continue
    set range ""
    if {[regexp {^(\w+)\[\d+\]$} $pin -> bus]} {
        set width [llength [lsearch -all -regexp $pins "^$bus\\\[\\d+\\\]\$"]]
        set range "\[[expr {$width - 1}]:0\] "
        set pin $bus
    }
    lappend nets $net
    lappend declarations "  $direction $range$net;"
    lappend connections ".$pin\($net)"
}
set wrapper $::env(HANDOFF_WORK)/${model}_wrapper.v
set output [open $wrapper w]
puts $output "module ${design}_wrapper ([join $nets {, }]);"
puts $output [join $declarations \n]
puts $output "  $design unit ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${design}_wrapper

# PINS
foreach corner $corners {
    set library ${model}_$corner
    set ports [lsort [lmap port [get_lib_pins -quiet $library/$design/*] { get_name $port }]]
    if {![llength $ports]} {
        fail "$library has no cell $design"
    } elseif {$ports ne $pins} {
        fail "$library has [llength $ports] ports, the abstract [llength $pins] pins"
    }
}

# ONE ARC AT EACH CORNER
# The edge report gives early and late delays for each corner in turn, in the order
# defined. A model written with another corner's libraries loaded shows up here as a
# delay out of order.
with_output_to_variable text { report_edges -from unit/$arc_from -to unit/$arc_to -digits 2 }
puts $text
set late [dict create]
foreach line [split $text \n] {
    if {![regexp {^\s*([v^]) -> ([v^]) ([-\d.:]+)\s*$} $line -> from_edge to_edge values]} continue
    set values [split $values :]
    if {[llength $values] != 2 * [llength $corners]} {
        fail "arc $arc_from -> $arc_to has [llength $values] delays for [llength $corners] corners"
        continue
    }
    foreach corner $corners {early later} $values {
        set worst [expr {[dict exists $late $corner] ? max([dict get $late $corner], $later) : $later}]
        dict set late $corner $worst
    }
}
if {![dict size $late]} {
    fail "no arc from $arc_from to $arc_to"
} else {
    lassign [lmap corner $corners { dict get $late $corner }] slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
        fail "arc $arc_from -> $arc_to late delay SS $slow, TT $typical, FF $fast ps, out of order"
    }
}

# A CHECKED INPUT
# A named input must have a setup check from the clock at each corner. This tells a
# shift model from a functional one, whose constraints hold scan_en inactive and so
# leave it without any check.
set setup [dict create]
if {$checked ne ""} {
    with_output_to_variable text { report_edges -from unit/$arc_from -to unit/$checked -digits 2 }
    puts $text
    set role ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ -> \S+ (\S+)} $line -> role]} continue
        if {$role ne "setup" || ![regexp {^\s*[v^] -> [v^] ([-\d.:]+)\s*$} $line -> values]} continue
        set values [split $values :]
        if {[llength $values] != 2 * [llength $corners]} {
            fail "setup of $checked has [llength $values] values for [llength $corners] corners"
            continue
        }
        foreach corner $corners {early later} $values {
            set worst [expr {[dict exists $setup $corner] ? max([dict get $setup $corner], $later) : $later}]
            dict set setup $corner $worst
        }
    }
    if {![dict size $setup]} { fail "no setup check on $checked from $arc_from" }
}

if {$faults} {
    puts "handoff-check: $model models FAIL, $faults faults"
    exit 1
}
set summary "handoff-check: $model models PASS, [llength $pins] ports at SS, TT and FF, arc $arc_from -> $arc_to\
    [join [lmap corner $corners { format "%s %.1f ps" $corner [dict get $late $corner] }] {, }]"
if {[dict size $setup]} {
    append summary ", setup on $checked [join [lmap corner $corners { format "%s %.1f ps" $corner [dict get $setup $corner] }] {, }]"
}
puts $summary
