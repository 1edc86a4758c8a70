source flow/$::env(SDC_LEVEL)/setup.tcl

set mode $::env(SDC_MODE)
stage_open $::env(SDC_NETLIST)

# Warnings from reading the constraints and from check_setup are both faults here.
utl::teeStringBegin
read_sdc [dict get $sdc_files $mode]
check_setup -verbose
set text [utl::teeStringEnd]

# The spare flops' clocks are tied low, so they are the only registers that may be
# unclocked. The warning goes when every pin that it lists is a spare flop's clock.
set spares {}
set kept {}
set warning ""
foreach line [split $text \n] {
    if {[regexp {^\s*Warning: There (are \d+|is 1) unclocked register/latch pins?\.$} $line]} {
        set warning $line
        set pins {}
        continue
    }
    if {$warning ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        lappend pins $pin
        continue
    }
    if {$warning ne ""} {
        set others [lsearch -all -inline -not -regexp $pins {^spare_r\d+_c\d+_flop_\d+/CLK$}]
        if {![llength $pins] || [llength $others]} {
            lappend kept "$warning [join $others {, }]"
        } else {
            lappend spares {*}$pins
        }
        set warning ""
    }
    lappend kept $line
}
if {$warning ne ""} { lappend kept "$warning (no pins listed)" }
set text [join $kept \n]
set spares [lsort -unique $spares]

set lines [regexp -all -inline -line {^(?:\[WARNING STA-\d+\]|Warning:).*$} $text]
set unconstrained [regexp -all -line {(unconstrained|no clock|no input delay|no output delay)} $text]
if {[llength $lines] || $unconstrained} {
    puts "sdc $mode: FAIL"
    foreach line $lines { puts "  $line" }
    exit 1
}
puts "sdc $mode: clean, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs constrained, [llength $spares] spare flops unclocked"
