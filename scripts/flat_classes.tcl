# Every endpoint that fails setup at SS in the functional mode across both levels, with
# its worst path, for the grouping by cause in scripts/timing_classes.py. Both routed
# netlists are read, each bank instance with the bank's own extracted wires, as
# scripts/flat_timing.tcl reads them.
#
# CLASS_TOP_NETLIST, CLASS_BANK_NETLIST, CLASS_TOP_SPEF, CLASS_BANK_SPEF   the levels
# CLASS_OUT     the paths, as the timer's JSON report
# CLASS_SLACK   endpoints at or under this slack in ps (default 0)
source flow/common/kit.tcl

set slack_max [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0}]
set banks {u_bank_nw u_bank_ne u_bank_sw u_bank_se}
foreach name {CLASS_TOP_NETLIST CLASS_BANK_NETLIST CLASS_TOP_SPEF CLASS_BANK_SPEF} {
    if {![file exists $::env($name)]} { error "flat classes: missing $::env($name)" }
}
set_thread_count $::env(THREADS)
foreach lib [concat [kit_libs SS] $macro_libs] { read_liberty $lib }
read_verilog $::env(CLASS_BANK_NETLIST)
read_verilog $::env(CLASS_TOP_NETLIST)
link_design hsr_top
read_spef $::env(CLASS_TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(CLASS_BANK_SPEF) }
set ::clock_tree_built 1
read_sdc constraints/hsr_top_func.sdc

set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "flat classes: both levels at $::env(CLK_PERIOD_PS) ps: worst setup $worst ps, $failing endpoints at or under $slack_max ps"
sta::redirect_file_begin $::env(CLASS_OUT)
if {$failing > 0} {
    report_checks -path_delay max -format json -group_path_count $failing -endpoint_path_count 1 -slack_max $slack_max
} else {
    puts {{"checks": []}}
}
sta::redirect_file_end
