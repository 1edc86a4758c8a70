source flow/$::env(SDC_LEVEL)/setup.tcl

set mode $::env(SDC_MODE)
stage_open $::env(SDC_NETLIST)

# Warnings from reading the constraints and from check_setup are both faults here.
utl::teeStringBegin
read_sdc [dict get $sdc_files $mode]
check_setup -verbose
set text [utl::teeStringEnd]

set lines [regexp -all -inline -line {^(?:\[WARNING STA-\d+\]|Warning:).*$} $text]
set unconstrained [regexp -all -line {(unconstrained|no clock|no input delay|no output delay)} $text]
if {[llength $lines] || $unconstrained} {
    puts "sdc $mode: FAIL"
    foreach line $lines { puts "  $line" }
    exit 1
}
puts "sdc $mode: clean, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs constrained"
