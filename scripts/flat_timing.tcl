source flow/common/kit.tcl

# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc constraints/hsr_top_$mode.sdc
set banks {u_bank_nw u_bank_ne u_bank_sw u_bank_se}
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
    if {![file exists $file]} { error "flat timing: missing $file" }
}
set_thread_count $::env(THREADS)

# DESIGN
# Both levels are read as netlists, so the bank is timed through its own cells and
# wires rather than through its timing view.
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
read_verilog $bank_netlist
read_verilog $top_netlist
link_design hsr_top

# PARASITICS
read_spef $top_spef
foreach bank $banks { read_spef -path $bank $bank_spef }

# CONSTRAINTS
# The trees are built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc

# RESULTS
# A missing annotation is a failure, since an unannotated net is timed as ideal.
# Only a driver whose net has a load counts: unused macro outputs have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "flat timing: no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    incr unannotated $partial
} else {
    error "flat timing: no count of partially annotated drivers"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::worst_slack_cmd min]
set hold [sta::time_sta_ui $hold]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(FLAT_OUT).hold.rpt

# SPINE AND BANK BOUNDARY
# The worst path into and out of each bank, through its functional data pins, for
# hold and setup. The scan chains are timed in the shift mode's run.
set boundary_lines {}
set boundary_report [open $::env(FLAT_OUT).boundary.rpt w]
foreach bank $banks {
    set inputs [get_pins -quiet $bank/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(clk|rst_n|scan_.*)$}]
    set outputs [lmap pin [get_pins -quiet $bank/* -filter "direction == output"] { get_full_name $pin }]
    set outputs [lsearch -all -inline -not -regexp $outputs {/scan_.*$}]
    foreach direction {into out_of} pins [list $inputs $outputs] {
        if {![llength $pins]} { error "flat timing: no data pins on $bank" }
        set figures {}
        foreach check {min max} {
            sta::redirect_string_begin
            report_checks -path_delay $check -through [get_pins $pins] -digits 1
            set text [sta::redirect_string_end]
            puts $boundary_report $text
            if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                error "flat timing: no $check path $direction $bank"
            }
            regexp {Startpoint: (\S+)} $text -> from
            regexp {Endpoint: (\S+)} $text -> to
            lappend figures [format "%s %.1f ps (%s to %s)" [expr {$check eq "min" ? "hold" : "setup"}] $slack $from $to]
        }
        lappend boundary_lines "boundary: $mode $corner $direction $bank: [join $figures {, }]"
    }
}
close $boundary_report
puts [join $boundary_lines "\n"]

set verdict PASS
if {$setup < 0 || $hold < 0 || $unannotated > 0} { set verdict FAIL }
set line [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d nets without parasitics %s" \
    $mode $corner $setup $setup_total $hold $hold_total $unannotated $verdict]
puts $line
set file [open $::env(FLAT_OUT).txt w]
puts $file $line
puts $file [join $boundary_lines "\n"]
close $file
if {$verdict ne "PASS"} { exit 1 }
